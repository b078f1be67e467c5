r12: make signoff of release 1.1
================================

``make signoff`` was run once, in one invocation, from a clean clone of commit 97e7bd6, with ``build/`` on a new, empty folder under /var/cache, the locked limits beside the checkout, an empty HOME and eight threads (``NUM_CORES`` = 8), from 10:57 to 13:51 UTC on 2026-12-24. It exited with status 0. ``make -o eco views`` and ``signoff run signoff/nce.toml --release -j 6`` then ran side by side on the same build and both exited with status 0 at 14:09 UTC.

Runs r10 (commit e7fafc8, started 09:06 UTC) and r11 (commit aac7c75, started 10:50 UTC) were stopped by hand before sign-off and give no figures: r10 once a trial of the ECO on r09's database showed two clock-layer wires after the ECO's chain route, r11 once trial T11 below read zero with the chain strips, which commit 97e7bd6 adds.

Changes since r09
-----------------

* Where an ECO detailed route ends with markers, only the signal nets in them are routed again; clock nets keep their wires (``flow/scripts/eco_route.tcl``). On r09's database the ECO's chain route met 10 end-of-line markers between clock nets' pin-access stacks and signal nets' (the base route held the clock wires as obstructions, against which the router does not apply end-of-line rules), destroyed the wires of all six nets, and ``clknet_0_clock_coder0`` came back with 1.04 um of M2.
* The ECO's chain route puts strips 0.05 um wide on M2 to M4 between any two pins of a chain net 0.3 to 2.5 um apart (``flow/scripts/eco_clock_route.tcl``). On r09's database the chain net routed again after bypassing two stages joined a stage's output and the next stage's input, 0.83 um apart, with 1.08 um of M4.

Trials on r09's database (ECO chain route, eight threads)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Clock-layer count after the chain route
     - Router markers
   * - r09 ECO (e820ddb)
     - every net in a marker routed again, no strips
     - 2 (``clknet_0_clock_coder0`` M2 1.04 um, ``cfg_clk_delayed_3`` M4 1.08 um)
     - 10 after round 2
   * - T11 (97e7bd6)
     - clock nets keep their wires; strips between chain pins from 0.3 um
     - 0
     - 87 after round 2, of which 76 name a strip obstruction
   * - T12 (not landed)
     - strips only as long as the pins' common extent, placed where no other shape comes within 0.06 um
     - not run: on the chain's cluster no such place was found for either strip
     - \-

Tool lines
----------

.. code-block:: text

   clock_first_route: 106 of 106 clock nets above the leaf level routed first; obstructions removed, guides restored
   [INFO DRT-0199]   Number of violations = 0.            (flow's detailed route, base)
   eco_clock_route: cfg_clk delay chain -2 stages, 1 chain nets routed again
   eco_clock_route: 1 strips between close pins of the chain nets on each of M2 to M4
   7_eco_clock_route: detailed route round 2 ends with 87 markers on 29 signal nets
   eco_clock_route: 0 clock nets outside the chain have wires of new geometry after the detailed route:
   eco_hold: 3 cells added, 0 cells resized or moved, 6 nets rerouted
   eco_hold: one free site kept each side of 3 added cells
   7_eco_hold: detailed route round 2 ends with 2 markers on 4 signal nets
   eco_hold: 0 clock nets have wires of new geometry after the detailed route:
   clock_wire_self_test: PASS, the check fails on the moved wire
   SIGNOFF PASS nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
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

Before and after, against r08 (``runs/signoff.csv``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r08
     - r12
   * - Setup WNS
     - +84.6 ps
     - +76.8 ps
   * - Hold WNS
     - +5.08 ps
     - +5.13 ps
   * - Clock skew SS / FF
     - 59.3 / 54.7 ps
     - 60.4 / 58.4 ps
   * - cfg_clk against clk SS / FF
     - +0.2 / -0.4 ps
     - +0.8 / -0.3 ps
   * - Power
     - 72.42 mW
     - 72.41 mW
   * - Cells
     - 70,506
     - 70,504
   * - Clock-layer rule
     - 21
     - 0
   * - Padding, reserved M7
     - 0, 0
     - 0, 0
   * - Sign-off DRC, LVS, IR
     - pass
     - pass
   * - ECO router markers
     - 1
     - 2 (hold stage, 4 signal nets); sign-off's DRC passes

Open from this run
------------------

* The ECO's hold stage ends with 2 router markers on 4 signal nets, which sign-off's DRC does not find; the item asked for zero. Their cause was not read in this run.
* The base route holds clock wires as obstructions, against which the router applies no end-of-line rule, so the base database carries end-of-line markers next to clock pins that only the ECO's route sees.
* The worst setup and hold paths by mode are in ``build/signoff/nce/timing`` of the run and were not copied into this record.

.. image:: r12_routed.png
   :width: 600

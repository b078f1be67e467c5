r15: make signoff of commit d5a1e8b (SIGNOFF FAIL)
==================================================

``make signoff RUN=r15`` was run once, in one invocation, from a clean clone of commit d5a1e8b, with ``build/`` on a new, empty folder under /var/cache, the locked limits beside the checkout, an empty HOME and eight threads (``NUM_CORES`` = 8), from 10:02 to 13:20 UTC on 2026-12-25. It rebuilt the design from synthesis with the RTL of the start rule (Fibrolite-NCE Specification, section Base steps and the advance enable) and exited with status 2. ``signoff run signoff/nce.toml`` gave SIGNOFF FAIL with 27 checks passed and one failed (``clocks``), and the rule check counted 2 clock-layer violations. Every other project script passed, the planted faults of the rule check among them. ``make -o eco views`` then ran to its last step without an error message, but its exit status was not captured, because the script that started it had been stopped so that the release check would not run on a failed design. ``signoff run signoff/nce.toml --release`` was not run. r15 is not signed off, and release 1.1 (r12) remains the released design.

Failures
--------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 351 s
           fail slew/func/TT: 81.301 ps (at most 60), input_unit/beat_data[23]$_DFFE_PP_/CLK; 1 of 8918 pins over
           fail slew/shift/TT: 81.301 ps (at most 60), input_unit/beat_data[23]$_DFFE_PP_/CLK; 1 of 8918 pins over
   SIGNOFF FAIL nce (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_layers clknet_4_6__leaf_clk_regs M2 wire of 1.548 um, 0.000 um from a pin: 97.560 36.666 99.126 36.684
   clock_layers clknet_4_13__leaf_clk_regs M2 wire of 1.476 um, 0.000 um from a pin: 167.436 51.246 168.930 51.264
   RULE clock_layers 2

Both failures come from the clock tree that the tree builder made for the new netlist, and neither comes from the RTL change itself.

* Clock slew. The tree builder put ``input_unit/beat_data[23]`` into the cluster of leaf buffer ``clkbuf_leaf_15_clk_regs``, which stands at x 110.4 um among the control registers, while the flip-flop stands at x 15.8 um among the other 31 ``beat_data`` registers. The leaf net therefore runs 109 um to one pin, whose slew is 81.3 ps at TT. The flip-flop stood at the same place in the placed database, so the cluster was formed that way and no later step moved it. In the tree of r15, every other register is within 37 um of its leaf buffer.
* Clock-layer rule. The tree builder added dummy loads (``clkload4`` and ``clkload7``, BUFx24 inputs) to balance two nets above the leaf level, and legalization placed each one right beside the buffer that drives its net. The load's input pin then stands 0.23 um from the driver's 1.29 um wide output pin, closer than the strips between pins of one net reach (0.9 to 2.5 um, Fibrolite-NCE Specification, section Clock structure). The clock route joined the two on M2 along the whole output pin, 1.548 and 1.476 um, over the rule's 1 um. The base database already holds both wires, so the ECO did not make them.

Fixes for the next run
----------------------

* ``flow/scripts/clock_strays.tcl``, run at the start of the post-CTS hook, moves a register whose leaf buffer stands more than 40 um away to the nearest leaf net below the same root clock net with the same polarity. On r15's CTS database it moved ``input_unit/beat_data[23]`` from ``clknet_leaf_15_clk_regs`` (109.1 um) to ``clknet_leaf_11_clk_regs`` (3.6 um) and left no register farther than 40 um.
* ``CTS_ARGS`` adds ``-dont_use_dummy_load``, so the tree builder balances without dummy loads.

Both fixes were tried on r15's placed database in trial T16 (below). Neither has been through a detailed route, the ECO or sign-off.

Other results
-------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.            (flow's detailed route, base)
   eco_clock: cfg_clk lags clk by 55.0 ps at SS and 32.2 ps at FF
   eco_clock: -2 stages of 13, predicted lag 3.2 ps at SS and 2.1 ps at FF
   7_eco_clock_route: detailed route round 1 ends with 38 markers on 18 signal nets
   7_eco_clock_route: detailed route round 2 ends with 42 markers on 19 signal nets
   eco_hold: 2 cells added, 0 cells resized or moved, 4 nets rerouted
   7_eco_hold: detailed route round 1 ends with 1 markers on 2 signal nets
   7_eco_hold: detailed route round 2 ends with 1 markers on 2 signal nets
   7_eco_hold: detailed route round 3 ends with 1 markers on 2 signal nets
   eco_hold: 0 clock nets have wires of new geometry after the detailed route:
   clock_wire_self_test: PASS, the check fails on the moved wire
   worst_paths: FAIL build/worst_paths_bad_input/func/SS/setup.rpt: the last path has no slack line   (self-test, expected)
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 2
   pass padding: RULE padding 1
   pass reserved_m7: RULE reserved_m7 1
   pass clock_layers: RULE clock_layers 3
   pass no_m7_tracks: RULE reserved_m7 unchecked
   pass pins: FAIL clk is on the east edge, not west
   pass slvt: FAIL SLVT share 59.53% is above 28%
   pass skew: FAIL slow cfg_clk skew at the registers is 341.6 ps, above 80 ps
   pass unreadable database
   8 passed, 0 failed
   CLOCK slow clk registers 8807 insertion_ps 347.9 362.8 391.1 skew_ps 43.2
   CLOCK slow cfg_clk registers mean_difference_ps 2.5 from clk
   CLOCK fast clk registers 8807 insertion_ps 200.0 213.0 241.3 skew_ps 41.2
   CLOCK fast cfg_clk registers mean_difference_ps 1.8 from clk
   FIGURE std_cells 69947
   FIGURE utilization_pct 58.84
   FIGURE slvt_pct 19.06
   SCAN PASS
   XCHECK PASS

The ECO's one marker is an M2 short between ``regs/_0179_`` and ``regs/net5577`` at x 11.659 to 11.696 um, y 28.224 to 28.242 um, beside the cfg_clk chain at the west edge, which all three rounds of the hold stage counted. Sign-off's DRC with the kit's deck passed on the GDS. The planted faults of the rule check (``tests/rules/run.sh``) ran for the first time in ``make signoff`` and every fault was counted. They had been run once before on the base database of a layout trial of the same RTL, with the same 8 passes.

The worst setup and hold paths of each mode are in ``r15_worst_paths.rst``, generated from this run's timing reports by ``scripts/worst_paths.py``. Sign-off's figures of r15 are given below and were not written to ``runs/signoff.csv``, which keeps those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Class
     - r12 (release 1.1)
     - r15
   * - Setup WNS at SS
     - +76.8 ps
     - +58.6 ps, from ``control/phase_a`` to ``stretch[1].unit/st[6]``
   * - Hold WNS at FF
     - +5.13 ps
     - +5.09 ps
   * - Clock skew SS / FF (``scripts/measure_clock.tcl``)
     - 60.4 / 58.4 ps
     - 43.2 / 41.2 ps
   * - Clock slew at a register pin (sign-off)
     - pass
     - 81.3 ps at TT, against 60
   * - cfg_clk against clk SS / FF
     - +0.8 / -0.3 ps
     - +2.5 / +1.8 ps
   * - Power
     - 72.41 mW
     - 72.03 mW
   * - Cells
     - 70,504
     - 69,947
   * - Cell area
     - 9,588 um2
     - 9,528 um2
   * - Utilization (``scripts/measure_cells.tcl``)
     - 59.01%
     - 58.84%
   * - SLVT share
     - 18.36%
     - 19.06%
   * - Static IR drop
     - below 3%
     - 1.89%
   * - Clock-layer rule
     - 0
     - 2
   * - Padding, reserved M7
     - 0, 0
     - 0, 0
   * - Sign-off DRC, LVS
     - pass
     - pass
   * - ECO router markers, final count
     - 2
     - 1

Trial T16 (not a run)
---------------------

The placed database of r15 was copied to a folder of its own and the clock tree stage was run again from it with the two fixes, at eight threads, followed by global routing and the route of the clock nets above the leaf level.

.. list-table::
   :header-rows: 1

   * - Stage of the clock tree
     - r15
     - T16
   * - Registers moved to a nearer leaf net
     - none (no such step)
     - 1, ``input_unit/beat_data[23]``, 109.1 um to 3.6 um
   * - Farthest register from its leaf buffer
     - 108.5 um
     - 37.0 um
   * - Dummy loads
     - present (``clkload*``)
     - 0
   * - Skew at the registers after the tree, SS / FF (``scripts/measure_clock.tcl``, placement parasitics)
     - 48.4 / 51.9 ps
     - 46.1 / 46.2 ps
   * - cfg_clk against clk after the tree, SS
     - +4.9 ps
     - +6.1 ps
   * - Global route overflow
     - 0
     - 0
   * - Clock nets above the leaf level routed first
     - 106 of 106
     - 107 of 107
   * - Clock-layer rule on the global-route database after the clock route (``scripts/rule_check.tcl``)
     - 2
     - 0

The clock route of T16, like that of r15, ended each of its later iterations with 6 markers, which the flow's detailed route clears in r15. T16 was stopped there, so its detailed route, ECO and sign-off have not been run.

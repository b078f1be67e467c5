r17: make signoff of release 1.2
================================

``make signoff RUN=r17`` was run once, in one invocation, from a clean clone of commit d6a930c, with ``build/`` on a new, empty folder under /var/cache, the locked limits beside the checkout, an empty HOME and eight threads (``NUM_CORES`` = 8), from 20:36 to 23:08 UTC on 2026-12-25. It exited with status 0. ``signoff run signoff/nce.toml`` gave SIGNOFF PASS with 28 checks passed and none failed. The rule check counted 0 padding, 0 reserved-M7 and 0 clock-layer violations, and every other project script passed, the planted faults of the rule check among them. ``make -o eco views`` then built the hand-off views from the same build and exited with status 0 at 23:13 UTC, and ``signoff run signoff/nce.toml --release -j 6`` gave SIGNOFF PASS with 29 checks passed, ``record`` among them, and exited with status 0 at 23:30 UTC. r17 is release 1.2.

The base flow took 63 minutes (to 21:39), the ECO 72 minutes (to 22:51) and the sign-off command with the project's checks 17 minutes.

Changes since r16
-----------------

Commit d6a930c differs from r16's commit 5a48c0e in the ECO's hold stage and in the rule for nets routed again. The RTL and every stage up to the ECO are those of r16.

* The hold repair (``flow/scripts/eco_hold.tcl``) writes its database after the incremental global route, and its detailed route, the clock-wire check, fill and supply connection run in a process of their own (``flow/scripts/eco_hold_route.tcl``).
* After a route round with markers, each marker's signal nets with at most 16 pins are routed again, or the one with the fewest pins where all of them have more (``flow/scripts/eco_route.tcl``). In r16 every signal net of a marker was routed again, the T12 nets ``net6804`` and ``net6805`` with 69 and 65 loads among them, and their new wires left the two shorts that failed r16.
* ``signoff/pending`` is empty.

Hold stage
----------

The hold repair added the 6 buffers of r16 and routed 12 nets again. The route process then counted the same 3 markers in each of its three rounds, and routed again 5 signal nets after rounds 1 and 2, every net of the markers but ``net6804``.

.. code-block:: text

   eco_hold: 6 cells added, 0 cells resized or moved, 12 nets rerouted
   7_eco_hold_route: non-default rule taken off 0 nets that keep their wires
   7_eco_hold_route: detailed route round 1 ends with 3 markers, 5 signal nets to route again
   7_eco_hold_route: detailed route round 2 ends with 3 markers, 5 signal nets to route again
   7_eco_hold_route: detailed route round 3 ends with 3 markers, 5 signal nets to route again
   [INFO DPL-0001] Placed 105515 filler instances.

The 3 markers are those of trials T17 and T17b on r16's databases: M2 shorts between ``table12/net10223`` and ``table12/_1592_`` (x 81.39 um, y 79.60 um) and between ``table12/_0672_`` and ``table12/_2869_`` (x 79.39 um, y 86.78 um), and a V3 cut spacing between ``net6804`` and ``table12/_0626_`` (x 81.09 um, y 87.43 um), all beside the hold buffers at T12's macro pins. Sign-off's routing check (5 of 5 items), LVS (7 of 7) and DRC with the kit's deck (3 of 3, on 74 of the die's 368 windows) passed on the final database, so these markers are not in the written wires as sign-off reads them. The router's count is still 3 and not zero.

Other results
-------------

.. code-block:: text

   clock_strays: input_unit/beat_data\[23\]$_DFFE_PP_ moved from clknet_leaf_15_clk_regs (109.1 um) to clknet_leaf_11_clk_regs (3.6 um)
   Total          3910556        572929           14.65%             0 /  0 /  0   (global route, base: overflow)
   clock_first_route: 107 of 107 clock nets above the leaf level routed first; obstructions removed, guides restored
   [INFO DRT-0199]   Number of violations = 0.            (flow's detailed route, base)
   eco_clock: cfg_clk lags clk by 55.9 ps at SS and 32.9 ps at FF
   eco_clock: -2 stages of 13, predicted lag 4.3 ps at SS and 2.9 ps at FF
   7_eco_clock_route: detailed route round 1 ends with 35 markers, 16 signal nets to route again
   7_eco_clock_route: detailed route round 2 ends with 40 markers, 16 signal nets to route again
   eco_clock_route: 0 clock nets outside the chain have wires of new geometry after the detailed route:
   eco_hold: cfg_clk lags clk by 2.8 ps at FF on the extraction of the routed clocks
   clock_wire_self_test: PASS, the check fails on the moved wire
   worst_paths: FAIL build/worst_paths_bad_input/func/SS/setup.rpt: the last path has no slack line   (self-test, expected)
   reserved_m7: 866 of 3461 tracks, first at 0.016 um
   clock_layers: 559 clock nets, 105 above the leaf level, 0 violations
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 0
   8 passed, 0 failed                                   (planted faults of the rule check)
   CLOCK slow clk registers 8807 insertion_ps 344.7 359.9 391.9 skew_ps 47.2
   CLOCK slow cfg_clk registers mean_difference_ps 4.2 from clk
   CLOCK fast clk registers 8807 insertion_ps 197.9 211.1 235.0 skew_ps 37.0
   CLOCK fast cfg_clk registers mean_difference_ps 2.8 from clk
   FIGURE std_cells 69489
   FIGURE utilization_pct 58.67
   FIGURE slvt_pct 19.00
   FIGURE pins_west 141
   FIGURE pins_east 76
   FIGURE pins_south 33
   balance: longest 558, shortest 557 PASS
   SCAN PASS
   XCHECK PASS
   check_abstract: PASS 866 reserved M7 tracks (0 obstructed), 866 spaces between them (0 open), 250 of 250 signal ports as pins
   check_timing_model: PASS ss model nce_ss.lib against the routed database, 76 arcs, largest difference 0.00 ps on setup and hold (tolerance 2 ps), 3.41 ps on output delays (tolerance 10 ps)
   check_timing_model: PASS tt model nce_tt.lib against the routed database, 76 arcs, largest difference 0.00 ps on setup and hold (tolerance 2 ps), 2.53 ps on output delays (tolerance 10 ps)
   check_timing_model: PASS ff model nce_ff.lib against the routed database, 76 arcs, largest difference 0.00 ps on setup and hold (tolerance 2 ps), 2.40 ps on output delays (tolerance 10 ps)

Sign-off's report of the release run gives the routed wire length by layer as 94,208 um on M2, 138,098 on M3, 80,590 on M4, 18,639 on M5, 4,051 on M6 and 107 on M7, and none on M1, M8 or M9, of 335,692 um in all. The figures of Fibrolite-NCE Interface, section Integration notes (pins, clocks, timing models, scan and power), were measured again on r17's views and reports.

Up to the hold stage's route, every figure and log line above equals r16's, as the unchanged sources and the fixed thread count lead one to expect. The clock route of the nets above the leaf level ended its later iterations with 6 markers, as in r15 and r16, and the flow's detailed route ended with 0.

The worst setup and hold paths of each mode are in ``r17_worst_paths.rst``, generated from this run's timing reports by ``scripts/worst_paths.py``. The release run wrote its figures to ``runs/signoff.csv``, which now holds those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Class
     - r12 (release 1.1)
     - r16
     - r17 (release 1.2)
   * - Setup WNS at SS
     - +76.8 ps
     - +60.6 ps
     - +60.6 ps
   * - Hold WNS at FF
     - +5.13 ps
     - +5.93 ps
     - +5.94 ps, ``table12/pending_data[51]`` to the macro
   * - Clock skew SS / FF (``scripts/measure_clock.tcl``)
     - 60.4 / 58.4 ps
     - 47.2 / 37.0 ps
     - 47.2 / 37.0 ps
   * - Clock slew at a register pin (sign-off)
     - pass
     - pass
     - pass
   * - cfg_clk against clk SS / FF
     - +0.8 / -0.3 ps
     - +4.2 / +2.8 ps
     - +4.2 / +2.8 ps
   * - Power
     - 72.41 mW
     - 71.26 mW
     - 71.26 mW
   * - Cells
     - 70,504
     - 69,489
     - 69,489
   * - Cell area
     - 9,588 um2
     - 9,472 um2
     - 9,472 um2
   * - Utilization (``scripts/measure_cells.tcl``)
     - 59.01%
     - 58.67%
     - 58.67%
   * - SLVT share
     - 18.36%
     - 19.00%
     - 19.00%
   * - Static IR drop, worst rail
     - below 3%
     - 1.87%
     - 1.87% (VSS; VDD 1.20%)
   * - Clock-layer rule
     - 0
     - 0
     - 0
   * - Padding, reserved M7
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off DRC, LVS
     - pass
     - DRC pass, LVS 1 short
     - pass
   * - Sign-off routing check
     - pass
     - 10 markers, 2 of them shorts
     - pass
   * - ECO router markers, final count
     - 2
     - 23 (13 distinct)
     - 3

``r17_routed.png`` is the layout of r17's final database from the flow's report. The white crosses at x 79 to 82 um, y 79 to 88 um are the hold stage's 3 router markers.

Not checked or not met
----------------------

* The ECO router's own marker count is 3, not zero, as described under Hold stage.
* Sign-off's DRC ran the kit's deck on 74 of the die's 368 windows, the windows that the command draws by default.
* The macro views are typical only, so macro timing, power and IR drop are estimates, as sign-off notes.

r09: make signoff with the clock nets routed first
==================================================

The run was started by ``make signoff`` from a clean clone of commit b30812e, with ``build/`` on a new folder under /var/cache and eight threads (``NUM_CORES`` = 8), at 05:22 UTC. Synthesis, floorplan, placement, clock tree and global routing gave r08's figures (the same flow and sources; 0 overflow, 33.7% of M2, 27.0% of M3, 16.2% of M4, 4.4% of M5 and 2.3% of M6 in use). It then stopped three times at the detailed route, and each time the fault was fixed in a new commit, the clone was moved to it, and ``make signoff`` went on from the stage that the fix changed, in the same build folder:

1. b30812e, 06:02 UTC: after the clock nets' own route, the flow stopped on its check that global routes exist (``detail_route.tcl``). The global router loads its routes from the database only where every net has guides, and the hook had set the held nets' guides aside. Commit d0a53fc loads them first.
2. d0a53fc, stopped at 06:51 UTC: the flow's detailed route, in the same session as the clock route, had reached 10% of its first iteration after 27 minutes. The router keeps the design that it read at its first call in a session, so it still saw the clock route's obstructions over the whole die. Commit e58c0fe moved the clock route into a hook after global routing.
3. e58c0fe, stopped at 07:21 UTC: the global-route stage's pin access came before that hook, so the clock route there did not see its obstructions either and left 35 runs on M2 to M4, as with guides alone (trial T1 below). Commit e820ddb makes the clock route a make step of its own between global and detailed routing, which reads and rewrites the global-route database.

From 07:22 UTC the run went on from commit e820ddb: global routing again, the clock route in its own session (13 minutes, 0 markers, 0 wires on M2 to M4 by ``scripts/rule_check.tcl`` on the global-route database it wrote), then the flow's detailed route with the 106 clock wires held as 15,016 obstructions. The flow's detailed route ended with 0 markers (2,076 s, the same 21,791 markers after its first iteration as trial T10), and the wires were attached again. On the base variant's final database ``scripts/rule_check.tcl`` counts padding 0, reserved M7 0 and clock layers 0 (576 clock nets, 106 above the leaf level). The flow's final report gives setup WNS +77.1 ps and TNS 0 at SS, and hold -18.4 ps with both corners loaded, before the hold ECO (r08's base: +84.8 and -20.6 ps).

This run is therefore not one ``make signoff`` from a single commit, and it did not reach the sign-off command: it was stopped in the ECO at about 08:50 UTC so that the work could land. Sign-off, the project scripts after the ECO, the ECO's padding of added cells, the views and the release run were therefore not run on it, and none of r08's sign-off figures is replaced by it.


Changes since r08:

* The clock nets above the leaf level are routed first and alone, right after global routing, with M2 to M4 obstructed over the die except for windows round their pins and strips between close pins of one net (``clock_first_route.tcl``, ``clock_alone.tcl``). Their wires are then held through the flow's detailed route as obstructions of their own shapes (``clock_hold.tcl``, ``clock_release.tcl``).
* The ECO keeps a free site on each side of every cell that it adds.
* The ECO's clock-wire check compares merged wire geometry, and ``make eco`` runs it on a wire moved by one track (``clock_wire_self_test.tcl``).
* ``scripts/clock_layer_causes.tcl`` lists what surrounds each wire that the clock-layer rule counts.

.. image:: r09_routed.png
   :width: 600

.. image:: r09_clocks.png
   :width: 600

.. code-block:: text

   clock_first_route: 702 pin windows, 72 strips between close pins of one net, 1590 obstructions on each of M2 to M4, guides of 71023 other nets set aside
   [INFO DRT-0199]   Number of violations = 0.      (clock nets alone, 13 min)
   clock_hold: 106 clock wires held as 15016 obstructions for the flow's detailed route
   [INFO DRT-0199]   Number of violations = 21791.  (flow's route, first iteration)
   [INFO DRT-0199]   Number of violations = 0.      (flow's route, 2076 s)
   clock_release: 106 clock wires attached again and 15016 obstructions removed, guides of 106 nets restored
   worst slack max 77.1                              (base, flow report)
   worst slack min -18.4                             (base, flow report, two corners)
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 0                               (base final database)

The pictures are the flow's own final-report pictures of the base variant (all layers, and the clock nets).

Causes of r08's 21 wires
------------------------

``scripts/clock_layer_causes.tcl`` reads the rule check's report and lists, for each counted wire, the shapes of other nets, of the grid and of cells' pins around it, and the pins of its own net within 2 um. It was run on r08's final database. For a pin-access wire it looks at the pin's column on M2 to M5; for any other wire it looks at M5 and M6 over the wire, widened by 0.1 um. The table gives what that report shows and the cause read from it. "Router's choice" means that M5 and M6 over the wire were free in the final database, so nothing seen there kept the wire off them.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer, length
     - Position (um)
     - Cause
   * - ``clock_table12``
     - M2, 1.353 um
     - 32.67, 106.45
     - pin to pin: the clock gate's GCLK and the root buffer's A stand 1.4 um apart, and the router joined them on M2
   * - ``clock_table4``
     - M2, 1.653 um
     - 14.98, 112.70
     - pin to pin: GCLK and the root buffer's A, 1.7 um apart
   * - ``clock_table8``
     - M2, 1.101 um
     - 17.76, 88.20
     - pin to pin: GCLK and the root buffer's A, 1.1 um apart
   * - ``clknet_1_1_0_clk_regs`` (3)
     - M3 0.096, M4 0.303 and 0.273 um
     - 142.3 to 142.9, 36.1 to 36.2
     - grid: the net's M6 run meets the M6 pad of a VSS stack (142.45 to 142.51, 35.92 to 36.54) and steps under the M5 strap pair on M3 and M4
   * - ``clknet_4_13__leaf_clk_regs`` (3)
     - M4 0.057 and 0.057, M3 0.096 um
     - 158.45 to 158.53, 48.96 to 49.08
     - grid and a signal wire: between the VSS strap (158.55 to 158.67) and the M5 wire of ``net7682`` (158.35), the net joins two of its M5 runs below M5
   * - ``clknet_4_2__leaf_clk_regs``
     - M4, 0.576 um
     - 131.57 to 132.17, 36.24
     - grid: an M6 stack pad (131.70 to 131.76) across the net's M6 run, passed under the M5 strap pair on M4
   * - ``clknet_2_0_0_clock_mixer`` (2)
     - M4, 0.576 um each
     - 40.18 to 40.78 and 45.55 to 46.15, 41.66
     - grid: the M6 pads of two VDD stacks across the net's M6 run, passed under the strap pairs on M4
   * - ``clknet_3_2__leaf_clock_mixer``
     - M2, 1.044 um
     - 35.93 to 36.99, 57.19
     - pin to pin: a buffer's Y runs along to the next buffer's A, 0.7 um beyond its end
   * - ``clknet_2_2_0_clock_mixer``
     - M4, 3.360 um
     - 88.37 to 91.75, 45.55
     - router's choice: M6 above is free; the run passes under the M5 strap pair at 88.66 to 89.04
   * - ``clknet_0_clock_coder1``
     - M4, 1.029 um
     - 104.16 to 105.21, 8.21
     - grid: a VDD M5 strap (105.04 to 105.16) stands over the buffer's A, so the net reaches M5 1 um away
   * - ``clknet_0_clock_coder1``
     - M2, 1.137 um
     - 132.39 to 133.54, 6.05
     - pin to pin: the A pins of two buffers on the net, 1.2 um apart
   * - ``clknet_0_clock_coder0``
     - M4, 1.239 um
     - 71.96 to 73.22, 10.13
     - signal wire: the M5 wire of ``net7752`` (71.95) stands over the buffer's A
   * - ``clknet_0_clock_coder0``
     - M4, 0.096 um
     - 89.76 to 89.88, 17.09
     - router's choice: a jog between two of the net's own M5 runs, under its own M6
   * - ``clknet_0_clock_coder0``
     - M4, 1.113 um
     - 89.86 to 90.99, 17.71
     - router's choice: M5 over the buffer's A is free; the net joins its own M5 run 1.1 um away on M4
   * - ``delaynet_8_clk``
     - M4, 0.096 um
     - 78.58 to 78.70, 39.50
     - grid: a jog between two M5 runs under a VSS M6 strap (39.25 to 39.54)
   * - ``cfg_clk_delayed_12``
     - M3, 1.116 um
     - 3.78, 28.93 to 30.06
     - pin to pin: a chain stage's Y and the next stage's A, 0.9 um apart

By class: 6 wires pin to pin (two pins of one net 0.7 to 1.7 um apart, joined below M5); 8 at the grid (7 stepping under the M6 pads of the M5-to-M8 stacks and the M5 strap pairs, 1 at a pin under an M5 strap); 3 between a grid strap and a signal net's M5 wire; 1 at a pin under a signal net's M5 wire; 3 router's choice, with M5 and M6 free. The three earlier attempts steered the router with guides, which it treats as a cost, so each of these causes could still outweigh a guide. What the table asks for is a bound: M2 to M4 closed to these nets away from their pins, and pins of one net kept from being joined below M5.

Trials on r08's databases
-------------------------

Each method was judged first on the clock nets' own detailed route, on r08's global-route database (``5_1_grt.odb``), before a full run. The count is that of ``scripts/rule_check.tcl`` on the database written after the trial. Every trial ran on eight threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Clock-layer count
     - Router markers at the end
   * - T1
     - the 106 clock nets above the leaf level routed alone, every other net's guides set aside, guides moved up by ``clock_guides.tcl`` as in r08
     - 35 (one M4 run of 14.8 um)
     - 0 (592 s)
   * - T2
     - T1 with M2 to M4 obstructed over the die except a window of 0.36 um round each pin of these nets
     - 5 (3 clock gate to root buffer on M2, 1.1 to 1.7 um; 1 buffer to buffer on M2, 1.98 um; 1 chain stage to stage on M3, 1.12 um)
     - 0 (791 s)
   * - T3
     - T2 with every pair of touching windows cut apart
     - not counted
     - 73, unchanged from the 5th to the 11th iteration; stopped
   * - T4
     - T2 with only the windows of one net's pins cut apart
     - 4 (the 3 clock-gate wires and the chain wire)
     - 0 (907 s)
   * - T5
     - the flow's detailed route of every other net on T2's database, the clock nets left as ordinary nets
     - 11: the router took up and rerouted several clock nets
     - 0 (3,103 s)
   * - T6
     - T4 with a strip across the gap between every two pins of one net within 2.5 um (137 strips, the closest pins 0.1 um apart)
     - not counted
     - 41 from the 5th to the 19th iteration; stopped
   * - T7
     - T4 with strips only between pins of one net 0.9 to 2.5 um apart (72 strips); the method of this run
     - 0
     - 0 (975 s)
   * - T8
     - the flow's detailed route on T4's database with the clock nets marked special, two iterations
     - \-
     - crashed when the router wrote its access points (``odb::dbITerm::setAccessPoint``, signal 11)
   * - T9
     - the ECO's chain route on r08's database with the free M2 to M4 of an area 3 um round the chain's pins obstructed, every kept shape 0.04 um clear, four threads
     - \-
     - 411 after the first iteration; stopped
   * - T10
     - the flow's detailed route on T7's database with the clock wires detached and standing as obstructions of their own shapes (15,016), first iteration only
     - 0; the geometry check finds all 106 wires unchanged after they are attached again
     - 21,791 after the first iteration, against 21,656 in r08's base route (about 15 minutes in all)

T5 showed that the clock wires have to be held through the flow's route. T8 held them as special nets and crashed. The method of this run holds them as obstructions (T10). T9's markers were not examined, since the run was stopped to free memory; the ECO routes the chain as r08 did.

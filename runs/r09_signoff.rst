r09: make signoff with the clock nets routed first
==================================================

RUN_HISTORY

Changes since r08:

* The clock nets above the leaf level are routed first and alone, right after global routing, with M2 to M4 obstructed over the die except for windows round their pins and strips between close pins of one net (``clock_first_route.tcl``, ``clock_alone.tcl``). Their wires are then held through the flow's detailed route as obstructions of their own shapes (``clock_hold.tcl``, ``clock_release.tcl``).
* The ECO keeps a free site on each side of every cell that it adds.
* The ECO's clock-wire check compares merged wire geometry, and ``make eco`` runs it on a wire moved by one track (``clock_wire_self_test.tcl``).
* ``scripts/clock_layer_causes.tcl`` lists what surrounds each wire that the clock-layer rule counts.

RESULTS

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

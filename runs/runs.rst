Runs
====

One row for each run that decided something. Slack is at the SS corner (0.63 V, 100 C) with the parasitics of the stage named, hold at FF after the tree. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - 888a777, MODELS = 6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,539
     - 79,048
   * - r02
     - 9683c84, MODELS = 5
     - global placement
     - +109.5
     - 0
     - \-
     - \-
     - \-
     - 8,986
     - 65,790
   * - r03
     - ec67d13, MODELS = 5
     - global placement (``make ci-flow``)
     - +131.6
     - 0
     - \-
     - \-
     - \-
     - 9,776 (placer)
     - \-
   * - r04
     - ec67d13, MODELS = 5
     - GDS (``make final``), sign-off by group
     - +56.0
     - 0
     - -22.1
     - 0
     - 0 router, 136 KLayout
     - 9,499
     - 69,819
   * - r05
     - 00395b4 (frozen), MODELS = 5
     - GDS (``make final``), base variant
     - +54.3
     - 0
     - -17.1
     - 0
     - 0 router, 0 KLayout
     - 9,455
     - 69,424
   * - r05
     - 00395b4 (frozen), MODELS = 5
     - hold ECO (``make eco``), whole ``signoff run``
     - +55.9
     - 0
     - +4.1
     - 0
     - 0 router, 0 KLayout
     - 9,462
     - 69,516
   * - r05b
     - 00395b4 (frozen), MODELS = 5
     - ECO of the r05 base variant with the cfg_clk chain balanced and the clock nets rerouted
     - +52.1
     - 0
     - +2.0
     - 0
     - 0 router
     - \-
     - \-
   * - r06
     - d76ef24, MODELS = 5
     - GDS (``make signoff`` from a clean checkout), base variant
     - +31.2 (flow)
     - 0
     - -22.6 (flow)
     - 0
     - 0 router
     - \-
     - \-
   * - r06
     - d76ef24, MODELS = 5
     - ECO and the whole ``signoff run`` (SIGNOFF FAIL on crossings and slew)
     - +31.5
     - 0
     - +3.0
     - 0
     - 0 router, 0 KLayout
     - 9,496
     - 69,946
   * - r07
     - ef44d37, MODELS = 5
     - GDS (``make signoff`` from a clean checkout), base variant
     - +84.8 (flow)
     - 0
     - -20.6 (flow)
     - 0
     - 0 router
     - \-
     - \-
   * - r07
     - ef44d37, MODELS = 5
     - ECO and the whole ``signoff run`` (SIGNOFF FAIL on hold at FF, -5.7 ps on two scan hops)
     - +87.8
     - 0
     - -5.7
     - 0
     - 0 router, 0 KLayout
     - 9,588
     - 70,506
   * - r08
     - 553ba82, MODELS = 5
     - GDS (``make final`` from a clean clone of 9dfcee0, the same base inputs), base variant
     - +84.8 (flow)
     - 0
     - -20.6 (flow)
     - 0
     - 0 router
     - \-
     - \-
   * - r08
     - 553ba82, MODELS = 5
     - ECO and the whole ``signoff run`` (SIGNOFF PASS; the project's clock-layer rule reads 21)
     - +84.6
     - 0
     - +5.1
     - 0
     - 1 router, 0 KLayout
     - 9,588
     - 70,506
   * - r09
     - e820ddb, MODELS = 5
     - base final; stopped in the ECO
     - +77.1 (flow)
     - 0
     - -18.4 (flow, two corners, before the ECO)
     - 0
     - 0 router
     - \-
     - \-
   * - r12
     - 97e7bd6, MODELS = 5, release 1.1
     - ECO final; one make signoff, SIGNOFF PASS
     - +76.8
     - 0
     - +5.13
     - 0
     - 2 router, 0 KLayout
     - 9,588
     - 70,504
   * - r13
     - 918fed2, MODELS = 5
     - ECO final; one make signoff, SIGNOFF PASS, make exits 2 (clock-layer rule reads 2)
     - +76.8
     - 0
     - +5.13
     - 0
     - 1 router, 0 KLayout
     - 9,588
     - 70,504
   * - r14
     - 73875dd, MODELS = 5
     - ECO final; one make signoff, SIGNOFF PASS, make exits 0
     - +76.8
     - 0
     - +5.13
     - 0
     - 2 router (third round), 0 KLayout
     - 9,588
     - 70,504
   * - r15
     - d5a1e8b, MODELS = 5
     - ECO final; one make signoff, SIGNOFF FAIL (clock slew at one pin), clock-layer rule 2, make exits 2
     - +58.6
     - 0
     - +5.09
     - 0
     - 1 router (third round), 0 KLayout
     - 9,528
     - 69,947
   * - r16
     - 5a48c0e, MODELS = 5
     - ECO final; one make signoff, SIGNOFF FAIL (routing and LVS on the hold stage's route, a pending row under which nothing failed), clock-layer rule 0, make exits 2
     - +60.6
     - 0
     - +5.93
     - 0
     - 23 router (third round), 0 KLayout
     - 9,472
     - 69,489
   * - r17
     - d6a930c, MODELS = 5, release 1.2
     - ECO final; one make signoff, SIGNOFF PASS, clock-layer rule 0, make exits 0; views and release pass
     - +60.6
     - 0
     - +5.94
     - 0
     - 3 router (third round), 0 KLayout
     - 9,472
     - 69,489

Records: ``r01_synth_models6.rst``, ``r02_place_models5.rst``, ``r03_ci_flow.rst``, ``r04_route.rst``, ``r05_route.rst``, ``r05b_eco.rst``, ``r06_signoff.rst``, ``r07_signoff.rst``, ``r08_signoff.rst``, ``r09_signoff.rst``, ``r12_signoff.rst`` (with the stopped runs r10 and r11), ``r13_signoff.rst`` (with trial T14), ``r14_signoff.rst`` (with trials T15 and T15b), ``r15_signoff.rst`` (with trial T16), ``r16_signoff.rst`` (with trials E4, T17, T17b and T18), ``r17_signoff.rst`` (release 1.2), and ``ci01_side_by_side.rst`` for continuous integration. The base variant of r05 was judged by sign-off without the source checks; its slack, DRC and drop figures are from that run.

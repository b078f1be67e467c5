r04: first pass through clock tree, routing and GDS
===================================================

The r03 placement (RTL of commit ec67d13, ``MODELS`` = 5) was carried through detailed placement, clock tree synthesis with hold repair at both corners, global and detailed routing, fill and GDS on eight threads. The macro clock pins were taken off the tree before synthesis of the tree and hung on a copy of the leaf buffer of their table's register tree afterwards, and the cfg_clk port was given a chain of 13 BUFx4 cells to bring its tree to the mean clk arrival. The assertion added to ``nce_control`` in commit 00395b4 is not in this layout. It does not change the netlist.

.. image:: nce_placed.png
   :width: 600

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          3933421        575003           14.62%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 22093.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   RULE padding 0
   RULE reserved_m7 0
   RULE clock_layers 139
   fail hold/func/FF: -0.022074 ns (at least 0), stats/stat_blocks[30]$_SDFF_PP0_/QN to regs/s_axil_rdata[30]$_SDFFCE_PP0P_/D; 33 of 18874 endpoints miss
   fail drop/VDD: 5.6126 % (at most 3), 39.3 mV at table20/bank_macro[1].wide.sram/ram (211.928, 115.296)
   fail drop/VSS: 6.924 % (at most 3), 48.5 mV at clkbuf_0_clock_coder1 (109.134, 13.5)
   fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (137.10, 89.48) in nce ... stock blocks have none

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - detailed placement
     - \-
     - \-
     - 66,254
     - 9,019.5
     - 57.15%
     - 20.5%
   * - clock tree and repair
     - +62.7 / 0
     - 2,311 hold buffers
     - 69,531
     - 9,477.8
     - 58.49%
     - 19.7%
   * - global route
     - +0.4 / 0
     - 288 more hold buffers
     - \-
     - \-
     - \-
     - \-
   * - final, extracted
     - +56.0 / 0
     - -22.1, TNS -630
     - 69,819
     - 9,498.8
     - 58.55%
     - 19.6%

Global routing had no overflow, with 32.8% of M2, 26.7% of M3, 15.0% of M4 and 4.5% of M5 in use. Detailed routing took 64 minutes and ended with no marker of the router and no antenna violation, 336,415 um of wire and 720,668 vias. Clock skew from ``scripts/measure_clock.tcl`` with the extracted parasitics is 72.8 ps at SS and 69.3 ps at FF, with clk insertion delays of 315 to 388 ps at SS and 179 to 248 ps at FF. The macros' mean clock arrival is 366 ps at SS against 353 ps for the registers.

The sign-off command was run on this layout by group, not as one whole run, with ``7_eco.odb`` as the database. Placement, grid, macros, routing, size, structure, crossings, equivalence, LVS (metal traced to the cells' pins, since ASAP7 has no LVS deck), corners, parasitics, electrical, clocks, SDC, constraints, exceptions and power (71.6 mW on the workload run) passed, and setup passed in both modes at every corner. It found these misses, which are the next work:

* Static drop is 5.61% on VDD (39.3 mV, at the second T20 macro) and 6.92% on VSS (48.5 mV, near the coder 1 clock root) against 3%. Each assumed bump is fed at one point of a 1.6 um M9 strap and the M8 and M9 straps stand 21.6 um apart, so the next grid needs wider or denser upper straps and feed points over each bump's pad.
* Hold at FF misses by up to 22.1 ps on 33 endpoints (6.1 ps on 7 at TT) from clk registers to cfg_clk registers (statistics into the AXI4-Lite read data), which carry the 68 ps of inter-clock hold uncertainty. The cfg_clk chain was balanced with placement parasitics, and the extracted clk tree came out about 54 ps faster, so cfg_clk now lags clk by about 50 ps at SS and 30 ps at FF. The next run balances it after global routing.
* The clock-layer rule counts 139 wires on M2 to M4 on 30 clock nets that drive clock buffers or clock gates, up to 59 um long. The global router's clock layer range (M5 to M7) did not keep these nets off M4. The other global router of OpenROAD kept them on M5 to M7 in a trial but left an overflow of 17, so it needs a detailed-route trial first.
* The KLayout deck finds 136 markers of M6.W.2 (maximum vertical M6 width 640 nm) at the M6 pads of the M5 to M8 supply via stacks.
* The delay buffers at the cfg_clk port and their nets had the same names, so the written netlist could not be read and the SPEF reader dropped those 13 nets. ``flow/scripts/post_cts.tcl`` now names them apart, and ``flow/scripts/eco_names.tcl`` renames the nets of this database (13 nets) as a scripted ECO into ``7_eco.odb``, which sign-off reads.

``scripts/scan/run.sh`` passed on the routed database (16 chains of 557 and 558 flops). Not run on this layout: gate-level simulation and the RTL-to-netlist check. The flow's own drop report (24.9% on VDD, 25.7% on VSS) uses its default feed points and is not the sign-off analysis.

r02: MODELS = 5 through global placement
========================================

The first run on the designed floorplan, from synthesis through global placement (``3_3_place_gp``), at ``MODELS`` = 5.

.. image:: r02_placed.png
   :width: 700

Units are coloured by module. The eight macros stand in the north row as four pairs (T4 and T8, then the two banks of T12, T16 and T20) with their pin edges facing 18 um channels. Each table's logic sits in its channel, the mixer fills the south centre and the output unit the east band beside the ``m_axis`` pins.

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area             9952.7511
   [INFO GPL-1014] Final placement area: 9952.75 (+2.21%)
   Design area 19641 um^2 58% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 109.46
   worst slack min -49.08

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 69,955 (5,969 buffers), 8,929 flip-flops, 10 clock gates
   * - Placed standard cells (``scripts/measure_cells.tcl``, no fill, tap or decap)
     - 65,790
   * - Core and die
     - 218.484 x 156.060 um, 221.508 x 158.220 um (1.400:1)
   * - Utilization
     - 56.02% at the floorplan, 57.25% placed (cells and macros over the core)
   * - SLVT share
     - 18.1% of cells
   * - Setup at SS, placement parasitics
     - WNS +109.5 ps, TNS 0
   * - Hold, ideal clocks
     - -49.1 ps (before the tree, expected)
   * - Scan
     - 16 chains of 557 to 558 flops, one lockup latch
   * - Reserved M7 tracks
     - 866 obstructions

Worst setup endpoint by unit, in ps of slack: stretch unit 1 (from ``control/phase_a``) 109.5, stretch unit 4 128.7, mixer 206.7, coder 1 228.5, coder 0 233.5. The worst paths in the output unit and the tables (272 to 330) start at the unbuffered ``scan_en``, and the worst port path is ``s_axis_tready`` at 330.8. Timing is within the 5% target with margin, so no RTL change was needed for timing at this stage.

Not checked in this run: the clock tree, routing, hold after the tree and the three rule counts, since placement is not legalized (``scripts/rule_check.tcl`` counted 116 padding conflicts on the unlegalized cells, which has no meaning yet). The placed setup figure was taken before a change to ``func.sdc`` (the cfg_clk lag moved from source latency to inter-clock uncertainty).

r03: the continuous-integration flow on the current RTL
=======================================================

``make ci-flow`` from synthesis through global placement, on the RTL with the output word-size reset and the Icarus-compatible tables, and the SDC with the cfg_clk window as inter-clock uncertainty. It took about 25 minutes on eight threads.

.. code-block:: text

   worst slack max 131.56
   worst slack min -45.71
   check_floorplan: all targets met
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 107 s
   SIGNOFF PARTIAL nce (not signed off): 5 passed

The floorplan check passed every target: die 221.886 x 158.490 um and core 218.862 x 156.330 um (1.400:1), 56.03% at the floorplan from 19,171 um2 of synthesized cells and macros, 57.67% as placed, the eight macros 0.018 um below the core top in the planned order and orientations with 17.98 um channels and 4.35 um back-to-back gaps, no row within the 2 um halos, every pin on its edge, 867 reserved M7 tracks each under an obstruction, and 16 scan chains of 557 to 558 flops. Its deliberately wrong input (T4 turned to R0 and moved 20 um south) gave 3 misses, as it must. ``scripts/scan/run.sh`` shifted a pattern through all 16 chains of this database (``SCAN PASS``, chain 0 with the one lockup latch).

Setup at SS improved from +109.5 ps (r02) to +131.6 ps. Hold before the tree is -45.7 ps with ideal clocks, which the tree and hold repair must close.

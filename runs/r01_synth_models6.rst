r01: first synthesis at MODELS = 6
==================================

The whole engine was synthesized at full size with ``MODELS`` = 6 (the planned value), hierarchical, at the WC corner, with an empty adder map and ``-noabc``. The run was not carried further once the count had decided ``MODELS``.

.. code-block:: text

   synth_stat.txt, design hierarchy
       79048 2.01E+04 nce
        9268 1.15E+03 nce_mixer           (early mixer version)
   Chip area for top module '\nce': 20072.994800

The count is 58% above the planned 50,000 cells, and the standard-cell area (about 9,540 um2 without the 10,534 um2 of macros) is well above the 7,000 um2 that the plan assumed. ``MODELS`` = 5 comes nearest 50,000, so it was chosen: it drops the order-2 flop table (about 5,200 cells), one stretch unit (about 620) and a sixth of the mixer's products and weights. No logic was taken out of any other unit to reach the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - MODELS = 6 (r01)
     - MODELS = 5 (r02)
   * - Synthesized cells, with buffers
     - 79,048
     - 69,955
   * - Cell and macro area
     - 20,073 um2
     - 18,900 um2

Both figures are still above the plan. The largest units at ``MODELS`` = 5 are the mixer (18,410 cells), the output unit (13,922, most of it the trailer store and word buffers, since ASAP7 has no enable flip-flop and every stored bit needs a hold multiplexer), the three two-bank tables (about 5,500 each) and the two coders (about 3,400 each).

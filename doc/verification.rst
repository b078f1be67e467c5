Fibrolite-NCE Verification
==========================

The engine is verified against a Python reference model of the stream format. The model encodes and decodes blocks bit for bit and generates the expected output streams of every testbench case. The self-checking testbench drives the RTL of ``nce`` with these cases, compares every word on ``m_axis`` with the expected streams, and checks the ports, registers and resets as Fibrolite-NCE Interface specifies them. The ``signoff`` command runs the testbench, measures line and branch coverage and injects mutants into the RTL. A short four-state simulation checks that no control output is unknown after reset.

Reference model
---------------

``model/nce_model.py`` implements Fibrolite-NCE Specification, section Stream format, as an encoder and a decoder. The encoder produces the words of both TIDs, with the abort word after each core reset, the partial words and the trailers. The decoder acts as the host. It pairs the blocks of the two TIDs by sequence number, discards the blocks that a reset cut, and runs the same model to recover the bases.

``model/test_model.py`` holds 30 tests and passes when its last line reads ``30 passed, 0 failed``. The unit tests fix the ends of the stretch and squash tables, hashes of known contexts, the slot update and victim choice, one coder step, the trailer layout and the seven-decision rule. The round-trip tests encode random and structured blocks for ``MODELS`` = 5, 6 and 7 and learning rates 0, 4 and 255, decode the words and compare the bases with the input. Further tests cover resets between blocks, the wrap of the sequence number, a corrupted byte, block ends by TLAST and by BLOCK_SIZE, and the port order of the two TIDs. The last test regenerates every case in a temporary folder and fails if any committed file differs.

Cases
-----

``model/gen_cases.py`` builds the cases in ``tests/cases/`` from fixed seeds, for ``MODELS`` = 5. It decodes the expected streams of each case and stops if the result differs from the input, so every expected stream is also a round trip through the decoder. ``tests/cases/README.rst`` gives the file formats. After a change to the model or to a case, the files are regenerated with ``python3 model/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 69

   * - Case
     - Bases
     - Blocks
     - Contents
   * - workload
     - 12,000
     - 6
     - blocks of 1,200 to 2,900 bases mixing random stretches, repeats with periods of 3 to 40 bases and single-base runs, LEARN_RATE 4
   * - homopolymer
     - 1,500
     - 3
     - long single-base runs, then two bases alternating on every base, then two bases alternating every two to five bases, so consecutive bases hit one row or alternate between two
   * - short_blocks
     - 778
     - 57
     - blocks of one to five bases back to back, the blocks AA and A followed by a 200-base run of A, further blocks of one to three bases, a 300-base random block and 15 block seams
   * - block_size
     - 435
     - 14
     - BLOCK_SIZE 37 with TLAST blocks of 10, 37, 38, 100 and 250 bases, so cuts fall inside a beat and on TLAST
   * - learn_rate
     - 1,252
     - 4
     - a LEARN_RATE write of 40 before the beat that ends the second block, which the next blocks follow back to back
   * - random
     - 1,720
     - 12
     - random bases in blocks of 1 to 400 bases, LEARN_RATE 255

A block seam is a pair of blocks in which the last base of the first block and base m of the second have the same context up to order k and different contexts above it. The seams cover m = 1, 2 and 3 with k = 4, 8, 12, 16 and 20. No earlier base of the second block uses the row of base m, so that base must find the row empty although the first block has just written it (Fibrolite-NCE Specification, section Blocks in flight). Base m is an A, so a wrong first-decision probability reaches the flush bytes.

Testbench
---------

``tb/nce_tb.sv`` instantiates ``nce`` once, with the project's models of the two macros in ``rtl/sim/``, and drives clk with a period of 1.25 ns and cfg_clk with a period of 2.5 ns, whose rising edges fall on every second rising edge of clk. Each run loads its case, resets the engine, writes LEARN_RATE and BLOCK_SIZE, and sends the beats. Every word taken on ``m_axis`` is compared with the next expected word of its TID, so the order within each TID is checked and the order between the TIDs is left free.

Throughout every run the testbench also checks the following:

* no port accepts a transfer while its domain's synchronized reset is asserted, and ``m_axis_tvalid`` stays low during a core reset
* a word on ``m_axis`` and a response on AXI4-Lite hold until they are taken
* after each core reset, each TID sends its abort word before any other word
* while back-pressure holds the core, a word is offered on ``m_axis``
* at the end, the statistics registers agree with the case, and the starved and held steps account for the cycles since reset

A watchdog ends a run that stops making progress. A run passes when its last line is ``BENCH PASS``. The eleven runs are named as ``signoff`` names them.

.. list-table::
   :header-rows: 1
   :widths: 26 13 61

   * - Run
     - Case
     - Conditions and coverage
   * - test=workload
     - workload
     - input always valid and output always ready, the throughput figure, two cycles between bases across block boundaries, no held step
   * - test=stalls,seed=1
     - random
     - input gaps of 1 to 40 cycles before a quarter of the beats, ``m_axis_tready`` toggling at random with long low stretches near a trailer, so an output buffer fills while a block ends
   * - test=stalls,case=short_blocks,seed=3
     - short_blocks
     - the same stalls with blocks of one to five bases
   * - test=stalls,case=block_size,seed=4
     - block_size
     - the same stalls with blocks cut by BLOCK_SIZE
   * - test=homopolymer
     - homopolymer
     - input gaps swept across the point where the input skid runs dry, so the core waits one to three steps at every phase of a run that hits one row and of a run that alternates rows
   * - test=short_blocks
     - short_blocks
     - blocks of one to five bases and the block seams back to back, input always valid
   * - test=block_size
     - block_size
     - block ends by BLOCK_SIZE inside a beat and on TLAST, the size-end flag and STAT_SIZE_ENDS
   * - test=learn_rate
     - learn_rate
     - a LEARN_RATE write before the beat that carries the last two bases of a block, with the next block back to back, checked against the trailers
   * - test=drain,seed=2
     - random
     - the input stops after each TLAST, and either waits until both trailers have left or resumes 1 to 30 cycles later, during the drain steps
   * - test=regs
     - short_blocks
     - reset values, unmapped and unaligned addresses, writes to read-only registers, byte strobes, one request at a time, held responses, a write and a read on one register at offsets of -2 to 2 cycles, LEARN_RATE writes at swept offsets before a block start
   * - test=resets
     - short_blocks
     - a core reset while back-pressure holds the core, each reset alone and both together at the minimum lengths and at both cfg_clk phases, with every port valid through the reset, accesses in the first cycle after it, and a statistics read during a core reset

Throughput
----------

The workload run gives the throughput figure of Fibrolite-NCE Specification, section Throughput. The testbench sees the core only through its ports, so it derives the issue of bases from the input handshake. With the input always valid, the skid takes a beat only as an older beat is drained, and the gap between two accepted beats is two cycles for each base of the beat a fixed number of beats earlier. The testbench finds that number, fails on any gap that differs from it, and so asserts two cycles between consecutive bases across every block boundary. It then divides the cycles of the paced window by the bases issued in it and prints ``FIGURE cycles_per_kbase``. The latest figure is 1,999.

Coverage and mutants
--------------------

The figures below come from the whole ``signoff run signoff/nce.toml`` of run r05, on the frozen RTL (sources of commit 00395b4) and the testbench and cases of this revision. The design, bench, coverage and mutant checks all passed, and coverage and mutants also run in continuous integration.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - testbench runs
     - every run passes
     - 11 of 11
   * - line coverage
     - 90%
     - 99.368% (786 of 791)
   * - branch coverage
     - 90%
     - 99.18% (363 of 366)
   * - mutants over all modules
     - 85%
     - 93.3%, 28 of 30 caught, 1 set aside and redrawn
   * - mutants in control logic
     - 70%
     - 90%, 18 of 20 caught, 2 proved equivalent

The code not reached is a coder decision that shifts out four bytes at once (``rtl/nce_coder.sv`` line 129), weight saturation in the mixer (from line 297 of ``rtl/nce_mixer.sv``), and the mixer's forwarding of a weight set that is written in the cycle in which the next decision reads it for its update (lines 280 and 281). No input reaches that forwarding, because consecutive decisions belong to different tree nodes and so to different weight sets.

Four mutants survive, numbered as in the draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Place
     - Change
     - Finding
   * - 19
     - ``rtl/nce_table.sv`` line 115
     - ``iss_base[1]`` inverted into ``lookup_node`` of T8
     - equivalent
   * - 24
     - ``rtl/nce_table.sv`` line 230
     - write enable of the T4 macro also asserted in phase A
     - equivalent
   * - 90
     - ``rtl/nce_table.sv`` line 203
     - held value of ``pending_write`` in T12 stuck at 1
     - equivalent
   * - 101
     - ``rtl/nce_table.sv`` line 115
     - ``lookup_row`` of T4 loaded in phase B instead of phase A
     - equivalent

Mutant 13, bit 27 of the STAT_STARVED sum inverted, survived an earlier draw although it is no long-counter case. The inverted bit toggles on every clk edge after a core reset, and a register read samples it on a cfg_clk edge, every second clk edge, so the value seen depends on the clk edge on which the reset was released. The resets run now releases its last pulse of both resets at the other cfg_clk phase and then checks STAT_STARVED, which catches it.

Mutant 19 inverts the node bit that selects which second-decision counter of a T8 slot is predicted and updated, for the prediction and the update alike. The counters of nodes 1 and 2 therefore trade places in every T8 slot. Both start at 0x8000 in the initial slot and in a replaced slot, the slot choice reads only the check and the confidence, and forwarding and write-back move whole rows, so every probability that leaves the table is unchanged.

Mutant 24 writes the T4 macro in phase A as well. In phase A the macro is enabled only when a base issues, at the row that base reads, so whenever a write-back is pending the mutant also writes the pending-data register into that row during the read. The project's macro model returns the row as it was before a write, so the base reads the right data. Its own write-back at the end of its c3 rewrites the whole row, and the only base that reads the row before then is the next one, which takes it from the forwarding path. When the write-back is cancelled because the next base starts a block, the row flags clear in the same step and the row reads as initial until a base of the new block writes it. The mutant is equivalent for a macro that returns the old row on a write cycle, as the project's model does.

Mutant 90 forces the value that ``pending_write`` of T12 holds across a phase-B edge to 1. The register loads on every phase-A edge, so it differs from the design only between a phase-B edge and the next phase-A edge. In that interval it drives only the macro write enable and the row flag update, which act only on an edge with ``phase_a`` low, and the table sees no such edge before the next phase-A edge other than a reset edge. A write on a reset edge goes to a row whose flag clears on the same edge, so it is never read. The cancelled write-back at a block start, which this mutant resembles, is tested by the block seams of the short_blocks case.

Mutant 101 loads ``lookup_row`` of T4 on the phase-B edge of a step instead of its phase-A edge. The row index comes from a history register that loads only on phase-B edges and during reset, so it holds one value through both cycles of a step, and both versions of ``lookup_row`` hold that value at the next phase-A edge, when the forwarding compare and ``pending_row`` sample it. After a core reset the two versions can differ in the first step, but ``lookup_valid`` and ``pending_write`` are then low, so the compare result is not used and the macro is not enabled at the differing address.

Four-state reset check
----------------------

``scripts/xcheck/run.sh`` simulates the RTL in Icarus Verilog, in which every flip-flop and every macro row starts unknown, with the testbench ``tests/xcheck/nce_xcheck_tb.sv``. Both resets are held for their minimum lengths and released together. For 400 clk cycles after the release the testbench samples ``s_axis_tready``, the valid, last, TID and TKEEP of ``m_axis``, the ready and valid signals of AXI4-Lite and ``scan_out`` on every cycle, and the data and response signals while their valid is high. Meanwhile it sends one block of 20 bases with ``m_axis_tready`` low one cycle in four, writes and reads LEARN_RATE and reads ID, and checks the abort words and both trailers. The script prints ``XCHECK PASS`` when no sample is unknown and no check failed.

``scripts/xcheck/run.sh --self-test`` runs the same check on a copy of the RTL from which ``tests/xcheck/no_reset.patch`` removes the reset of ``s_axil_bvalid``. The self-test passes only if the copy fails the check on ``s_axil_bvalid``. On the current RTL the check samples 400 cycles with no unknown value, and the self-test reports ``s_axil_bvalid`` unknown in all 400 cycles of the broken copy.

Netlists and layout
-------------------

The whole ``signoff run signoff/nce.toml`` was run on the layout of run r05 (frozen RTL, hold ECO). Its gate-level simulation ran the testbench on the synthesized and final netlists from random start states and passed. Its RTL-to-netlist check proved the ports, outputs, clocks, resets and macro inputs equal to the RTL, and the next states of all registers but five. Synthesis ties off three trailer bits of ``nce_control`` that are the same for every block (``MODELS`` and part of the format version) and the two low bits of the mixer's first partial sum, which are always zero, and removes their registers. These five are listed as retimed in the sign-off configuration, so what they feed (329 of 28,416 compare points) rests on the check's 20,000 random cycles. Equivalence of the synthesized and final netlists, crossings, setup and hold in both modes at every corner, and the layout checks passed.

``scripts/scan/run.sh`` shifted its pattern through all 16 chains of the final database of run r05 (``SCAN PASS``, chains of 557 and 558 flops), and ``scripts/xcheck/run.sh`` passed on the frozen RTL.

Not verified yet
----------------

The following are not verified yet:

* input starvation at each of a block's first eight bases by a directed sweep; the testbench starves the input at beat boundaries, which fall at random offsets in the blocks of the random and short_blocks cases, and the drain assertion in ``nce_control`` covers the rule that the sweep would test
* ``make signoff`` from a clean checkout; the run r05 figures come from the same committed scripts run stage by stage in one build folder

Macro timing rests on typical-only views and is an estimate.

Fibrolite-NCE Verification
==========================

The engine is verified against a Python reference model of the stream format. The model encodes and decodes blocks bit for bit and generates the expected output streams of every testbench case. The self-checking testbench drives the RTL of ``nce`` with these cases, compares every word on ``m_axis`` with the expected streams, and checks the ports, registers and resets as Fibrolite-NCE Interface specifies them. The ``signoff`` command runs the testbench, measures line and branch coverage and injects mutants into the RTL, all at ``MODELS`` = 5. The same testbench also runs against ``nce`` built with ``MODELS`` = 6 and 7. A short four-state simulation checks that no control output is unknown after reset.

Reference model
---------------

``model/nce_model.py`` implements Fibrolite-NCE Specification, section Stream format, as an encoder and a decoder. The encoder produces the words of both TIDs, with the abort word after each core reset, the partial words and the trailers. The decoder acts as the host. It pairs the blocks of the two TIDs by sequence number, discards the blocks that a reset cut, and runs the same model to recover the bases.

``model/test_model.py`` holds 31 tests and passes when its last line reads ``31 passed, 0 failed``. The unit tests fix the ends of the stretch and squash tables, hashes of known contexts, the slot update and victim choice, one coder step, the trailer layout and the seven-decision rule. The round-trip tests encode random and structured blocks for ``MODELS`` = 5, 6 and 7 and learning rates 0, 4 and 255, decode the words and compare the bases with the input. Further tests cover resets between blocks, the wrap of the sequence number, a corrupted byte, block ends by TLAST and by BLOCK_SIZE, a BLOCK_SIZE write that takes effect at the next block start, and the port order of the two TIDs. The last test regenerates every case in a temporary folder and fails if any committed file differs.

Cases
-----

``model/gen_cases.py`` builds the cases in ``tests/cases/`` from fixed seeds, for ``MODELS`` = 5, and with ``--models`` and ``--out`` for 6 or 7 in another folder (section Other values of MODELS). It decodes the expected streams of each case and stops if the result differs from the input, so every expected stream is also a round trip through the decoder. ``tests/cases/README.rst`` gives the file formats. After a change to the model or to a case, the files are regenerated with ``python3 model/gen_cases.py``.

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
   * - starve
     - 1,375
     - 105
     - BLOCK_SIZE 15 in packets of 10 to 135 bases, each ending in a block ended by TLAST, then a BLOCK_SIZE write of 32 and the 15 block seams twice, once after a block ended by TLAST and once after a block ended by BLOCK_SIZE on a beat boundary
   * - size_drain_31 to size_drain_28
     - 40 each
     - 2 each
     - BLOCK_SIZE 31, 30, 29 or 28 and one packet of two full beats and a TLAST beat of 8 bases, so BLOCK_SIZE ends block 0 in the second beat with one to four bases of block 1 behind it
   * - size_starve
     - 498
     - 34
     - BLOCK_SIZE 15 and LEARN_RATE 255 in two packets of 16 blocks ended by BLOCK_SIZE and a block ended by TLAST, each block opening with a run of A

A block seam is a pair of blocks in which the last base of the first block and base m of the second have the same context up to order k and different contexts above it. The seams cover m = 1, 2 and 3 with k = 4, 8, 12, 16 and 20. No earlier base of the second block uses the row of base m, so that base must find the row empty although the first block has just written it (Fibrolite-NCE Specification, section Blocks in flight). Base m is an A, so a wrong first-decision probability reaches the flush bytes. In the starve case the first block of each seam is also padded at its start to 32 bases, which changes only contexts above order k, and the second block follows in the same packet, so BLOCK_SIZE ends the first block on a beat boundary.

With BLOCK_SIZE 15, block i of a packet starts 16 - i bases before the end of a beat, so the next beat boundary falls on its base i. A packet of 15 j + n bases (n from j + 1 to 15) therefore has blocks ended by BLOCK_SIZE whose bases 1 to j - 1 lie on beat boundaries and ends with a block ended by TLAST whose base j lies on one. The packets cover j = 1 to 8. The size_starve case uses the same layout with 16 blocks of 15 bases in a packet, so beat boundaries fall on bases 1 to 14 of blocks 1 to 14 and on base 0 of block 16, and every one of these blocks follows a BLOCK_SIZE end.

Testbench
---------

``tb/nce_tb.sv`` instantiates ``nce`` once, with the project's models of the two macros in ``rtl/sim/``, and drives clk with a period of 1.25 ns and cfg_clk with a period of 2.5 ns, whose rising edges fall on every second rising edge of clk. Each run loads its case, resets the engine, writes LEARN_RATE and BLOCK_SIZE, and sends the beats. Every word taken on ``m_axis`` is compared with the next expected word of its TID, so the order within each TID is checked and the order between the TIDs is left free.

Throughout every run the testbench also checks the following:

* no port accepts a transfer while its domain's synchronized reset is asserted, and ``m_axis_tvalid`` stays low during a core reset
* a word on ``m_axis`` and a response on AXI4-Lite hold until they are taken
* after each core reset, each TID sends its abort word before any other word
* while back-pressure holds the core, a word is offered on ``m_axis``
* at the end, the statistics registers agree with the case, and the starved and held steps account for the cycles since reset

A watchdog ends a run that stops making progress. A run passes when its last line is ``BENCH PASS``. The twelve runs are named as ``signoff`` names them. The testbench's own ``MODELS`` parameter, 5 unless the build gives another value, sets the value that the ID register must read, and ``+cases=FOLDER`` reads the case files from another folder than ``tests/cases``.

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
     - homopolymer, starve
     - input gaps swept across the point where the input skid runs dry, so the core waits one to three steps at every phase of a run that hits one row and of a run that alternates rows, then, after both resets, the starvation sweep
   * - test=short_blocks
     - short_blocks
     - blocks of one to five bases and the block seams back to back, input always valid
   * - test=block_size
     - block_size
     - block ends by BLOCK_SIZE inside a beat and on TLAST, the size-end flag and STAT_SIZE_ENDS, and two cycles between bases across every block boundary
   * - test=learn_rate
     - learn_rate
     - a LEARN_RATE write before the beat that carries the last two bases of a block, with the next block back to back, checked against the trailers
   * - test=drain,seed=2
     - random
     - the input stops after each TLAST, and either waits until both trailers have left or resumes 1 to 30 cycles later, during the drain steps
   * - test=size_drain
     - size_drain_31 to size_drain_28, size_starve
     - the input stops after two full beats in which BLOCK_SIZE ends a block and one to four bases of the next block follow, at both cfg_clk phases, and the ended block must drain, then, after both resets, the starvation sweep on size_starve
   * - test=regs
     - short_blocks
     - reset values, unmapped and unaligned addresses, writes to read-only registers, byte strobes, one request at a time, held responses, a write and a read on one register at offsets of -2 to 2 cycles, LEARN_RATE writes at swept offsets before a block start
   * - test=resets
     - short_blocks
     - a core reset while back-pressure holds the core, each reset alone and both together at the minimum lengths and at both cfg_clk phases, with every port valid through the reset, accesses in the first cycle after it, and a statistics read during a core reset, then each reset in every clk cycle of a LEARN_RATE write into the core and of a statistics read out of it

Starvation sweep
~~~~~~~~~~~~~~~~

The homopolymer run resets the engine again and sends the starve case, with the output always ready. Every beat of that case after the first is held back until the core has issued the last base of the beat before, and is then offered one, two, three or six steps late in turn. The beat before went into an empty input skid, so its last base issues two cycles per base after it was taken, and the testbench offers the next beat that many cycles later plus two cycles per step. A block that starts among the last four bases of a beat without TLAST, right after a block ended by BLOCK_SIZE, finds neither five bases nor a further beat in the input unit, so its first base waits until the five drain steps of the block before have been taken (Fibrolite-NCE Specification, section Base steps and the advance enable). The testbench adds ten cycles for each such block in the beat before. The input therefore starves at every beat boundary, which the case places on each of the first eight bases of blocks ended by TLAST, of blocks ended by BLOCK_SIZE and of blocks that follow a BLOCK_SIZE end. Between blocks the drain steps run on while the input starves.

The coded words are compared with the model as in every run, since the stream must not depend on starvation. Around every boundary inside a block the testbench also reads STAT_STARVED after the beats on both sides, and fails unless the core took exactly as many starved steps there as the beat was offered late. Drain steps are not starved steps, so a new block that waited out a drain shows in this count only through the later offer of the next beat. The run fails as well if the case no longer reaches bases 0 to 7 of the three kinds of block. In the latest run all 54 boundaries inside blocks starved the core by exactly the intended number of steps, and 26 blocks started after a full drain. On the RTL of commit 09b814d, in which the first base of a new block issued in the next step during a drain, the sweep fails at its first such block with "beat 2, base 1 of block 2, offered 2 steps late, starved 7 steps".

The size_drain run ends with the same sweep on the size_starve case, after both resets. There LEARN_RATE is 255 and every block opens with a run of A, so the first decisions of the run all use one weight set, and an empty step inside a block moves a weight update by two decisions and changes the words. The sweep starves 28 boundaries inside blocks and reaches bases 0 to 14 of blocks that follow a BLOCK_SIZE end, and 8 blocks start after a full drain. It was also run on two copies of the RTL of commit 09b814d. On the unchanged copy it fails with "beat 1, base 1 of block 1, offered 1 steps late, starved 6 steps". The second copy keeps ``drain_count`` when a base that does not end its block issues and counts it down on every taken step, a repair by empty steps. It stops on the RTL assertion that no drain step is taken inside a block, and when built without assertions (Verilator ``--no-assert``) it fails on the words with "TID 0 word 5: expected 0_1f_0000000189924de6, seen 0_1f_000000020dfa74e5".

Drain after a BLOCK_SIZE end inside a beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The size_drain run sends each size_drain case from a core reset. Its two full beats go back to back and ``s_axis_tvalid`` then stays low. BLOCK_SIZE ends block 0 in the second beat, and the one to four bases of block 1 behind it are too few for block 1 to start during the drain, so block 0 must drain with empty steps. Both trailers of block 0 must arrive within 114 cycles of the handshake of the second beat. That limit allows two cycles for each of the 32 bases of the two beats, two cycles for each of the five drain steps, and 40 cycles for the last decisions to pass from c0 to c11 and through the output unit. The testbench then reads STAT_BASES (32), STAT_BLOCKS and STAT_SIZE_ENDS (1 each), which shows that block 1 started after the drain, checks that no trailer of block 1 has arrived, sends the TLAST beat and compares the rest of the stream. Every word is compared with the model. Each case runs twice, with the core reset released at one cfg_clk phase and the beats sent at either phase.

In the latest run the trailers of block 0 arrived 71 to 78 cycles after the handshake. On the RTL of commit 09b814d no word of block 0 left, and the run failed with "BLOCK_SIZE 31, 1 base of block 1 in the input, beats at cfg_clk phase 0: trailers of block 0 did not arrive within 114 cycles (TID 0 has 0, TID 1 has 0)". Started at BLOCK_SIZE 30, 29 and 28 in turn, the run failed in the same way, except that at 28 the trailer on TID 0 left and the one on TID 1 did not.

At ``MODELS`` = 6 and 7 (section Other values of MODELS) the size_drain run prints the same drain times and starved boundaries as at ``MODELS`` = 5.

Resets meeting a transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run ends with six sweeps of trials, a LEARN_RATE write and a STAT_BASES read for each of ``rst_n`` alone, ``cfg_rst_n`` alone and both, each reset at its minimum length (8 clk cycles for ``rst_n`` and 4 cfg_clk cycles for ``cfg_rst_n``). Every trial restarts the stream with a core reset and then offers its request in the clk cycle after a cfg_clk edge. In a write trial LEARN_RATE changes from an old to a new value and block 0 of the short_blocks case, one base long, follows six cycles later, or once the write is answered and the core is out of reset when the core is reset. In a read trial three blocks of six bases in all have been sent before the read. From one trial to the next the pins fall one clk cycle later, from 12 cycles before the write to 10 cycles after it and from 11 cycles before the read to 4 cycles after it. The first edge of each synchronized reset thus falls in every clk cycle from the request through the shadow copy at the start of block 0, or through the read response, and the release falls in the cycles before the request.

The master shares ``cfg_rst_n``. It keeps its request offered until its own synchronizer asserts the reset, which the testbench models like the engine's, then drops it, and it takes every response. A beat that the core reset drops is sent again after release. Each trial checks the outcome that Fibrolite-NCE Interface, section Resets, gives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Write trial
     - Read trial
   * - ``rst_n``
     - OKAY, every trailer of block 0 gives the new rate, LEARN_RATE reads the new value
     - SLVERR and 0 if the core reset acts on the edge that takes the address, else OKAY and 6 before the reset or 0 after it
   * - ``cfg_rst_n``
     - block 0 gives the reset value, the old value only if the block may have started before the write's update, and the new value only if the write was accepted, LEARN_RATE reads the reset value unless the write was accepted after release
     - no response, or OKAY and 6
   * - both
     - block 0 after the reset gives the new rate if the write was accepted after release and the reset value otherwise, LEARN_RATE reads the same
     - no response, or OKAY and 6 or 0 as for ``rst_n``

Over the trials of ``cfg_rst_n`` alone in which the write was accepted before the reset acted, the rate of block 0 must change exactly once, from the reset value to the new value, as the pins fall later. This shows that the first edge of the reset crossed the shadow copy, and that the copy takes the register as it stood before that edge.

Throughput
----------

The workload run gives the throughput figure of Fibrolite-NCE Specification, section Throughput. The testbench sees the core only through its ports, so it derives the issue of bases from the input handshake. With the input always valid, the skid takes a beat only as an older beat is drained, and the gap between two accepted beats is two cycles for each base of the beat a fixed number of beats earlier. The testbench finds that number, fails on any gap that differs from it, and so asserts two cycles between consecutive bases across every block boundary. It then divides the cycles of the paced window by the bases issued in it and prints ``FIGURE cycles_per_kbase``. The latest figure is 1,999.

The block_size run makes the same check of the handshake gaps. In its case BLOCK_SIZE starts two blocks on bases 15 and 14 of a beat while the next beat waits in the skid, where the first base must issue in the step after the end and not wait for the drain. A copy of the RTL in which ``base_ahead`` ignores the skid fails this check with "beats 22 and 23 accepted 42 cycles apart, expected 32".

Other values of MODELS
----------------------

``MODELS`` = 6 adds the order-2 flop table T2, and 7 also adds the order-1 flop table T1 (Fibrolite-NCE Specification, section Models). The design is built at 5, so the sign-off command's testbench runs, coverage and mutants never reach these tables, their contexts or their connections. ``scripts/variants/run.sh`` (``make variants``, part of ``make ci``) runs every testbench run at ``MODELS`` = 6 and at 7. For each value it copies the RTL into ``build/variants`` and sets the default of ``MODELS`` in the copy of ``rtl/nce.sv``, since the testbench instantiates ``nce`` with its defaults. It fails unless that is the only line changed. It then generates the cases for that value with ``model/gen_cases.py --models``, builds the testbench with Verilator with its own ``MODELS`` set to the same value, and gives each run ``+cases=`` with the new folder. Each run passes as under the sign-off command: its last line, apart from Verilator's own, is ``BENCH PASS``, with no ``BENCH FAIL``, error or failed assertion, and its status is 0. The expected streams carry ``MODELS`` in every abort and trailer word, so a build whose value differs from the cases' fails on the first word.

``scripts/variants/run.sh --self-test`` builds ``MODELS`` = 7 from a copy with ``tests/variants/confidence_down.patch``, in which the confidence of a flop-table slot counts down instead of up (``rtl/nce_flop_table.sv`` line 63). A new slot's confidence then falls from 0 to 255 at its first update, so the slot adapts at the slowest rate from its second update on. The self-test passes only if the workload run fails on an output word.

In ``make ci`` on a clean clone of commit ec502be (``.ci/run``, 15:47 to 15:59 UTC on 2026-12-26), all twelve runs passed at ``MODELS`` = 6 and at 7, and the self-test's copy failed all twelve runs. Its workload run failed with "TID 0 word 1: expected 0_ff_09779600ed08aa44, seen 0_ff_27cd6636753d5a44".

Flop-table probe
~~~~~~~~~~~~~~~~

``scripts/variants/probe.sh`` (``make variants-probe``, by hand) runs the self-test's steps on a copy with each patch of ``tests/variants/probe``, which ``tests/variants/probe/make_patches.py`` writes, and counts the runs that fail. Each patch changes one line of the flop table, of the contexts of T1 and T2 in ``rtl/nce_history.sv``, or of T2's connection in ``rtl/nce.sv``. The probe was run on commit ec502be (16:00 to 16:06 UTC on 2026-12-26). Sixteen of the twenty faults fail at least nine runs. p02 and p12 change a step only from confidence 30 on, so only from an entry's 31st update in one block. The block_size case has blocks of at most 37 bases and the cases of the size_drain run blocks of at most 31, and counted from their blocks, with the one or two bases before each base as its context, no T1 or T2 entry is updated more than 15 times in a block. The three runs on those cases therefore pass under both faults, and the other nine fail.

.. list-table::
   :header-rows: 1
   :widths: 8 28 48 16

   * - Patch
     - Place
     - Change
     - Runs failing
   * - p01
     - ``rtl/nce_flop_table.sv`` line 21
     - shifts 2 and 3 both selected at confidence 2
     - 12 of 12
   * - p02
     - line 24
     - shifts 5 and 6 both selected at confidence 30
     - 9 of 12
   * - p03
     - line 38
     - the step of shift 2 taken as ``counter >> 1``
     - 12 of 12
   * - p04
     - line 49
     - no carry-in on a falling step
     - 12 of 12
   * - p05
     - line 61
     - the second-decision counter in bits 39 to 24 updated for the other node
     - 12 of 12
   * - p06
     - line 92
     - both counters step in the wrong direction
     - 12 of 12
   * - p07
     - line 103
     - an initial slot adapts with shift 3 instead of 2
     - 12 of 12
   * - p08
     - line 127
     - entry flags not cleared at a block's first base
     - 12 of 12
   * - p09
     - line 111
     - predictions loaded on phase-B edges too
     - 12 of 12
   * - p10
     - line 15
     - a 2-bit index for the 16 entries of T2
     - 12 of 12
   * - p11
     - line 130
     - entry flag cleared instead of set on a write
     - 12 of 12
   * - p12
     - line 47
     - a rising step of shift 6 grows by 1,024
     - 9 of 12
   * - p13
     - line 113
     - pB from the other node's counter
     - 12 of 12
   * - p14
     - line 120
     - entry written in every phase-A cycle
     - 0 of 12
   * - p15
     - line 63
     - confidence saturating at 31
     - 0 of 12
   * - p16
     - line 84
     - ``lookup_valid`` set in every phase-A cycle
     - 0 of 12
   * - p17
     - ``rtl/nce_history.sv`` line 84
     - T1's context from bits 3 and 2 of the order-4 context
     - 12 of 12
   * - p18
     - line 85
     - the two halves of T2's context swapped
     - 0 of 12
   * - p19
     - ``rtl/nce.sv`` line 337
     - T2's block-start input tied to 0
     - 12 of 12
   * - p20
     - ``rtl/nce_history.sv`` line 85
     - T2's context as its lower half twice
     - 12 of 12

No output can show the four faults that survive:

* p14 writes the entry in every phase-A cycle, and p16 makes ``lookup_valid`` 1 after reset in every phase-A cycle. The table's clock runs only on advance edges and during a core reset (Fibrolite-NCE Specification, section Base steps and the advance enable), and during reset p16 keeps the reset of ``lookup_valid`` and the entry flags clear. Outside reset, an advance edge without a base is therefore a drain step, which is never taken inside a block. After a drain step, as after a reset, the next base to issue starts a block, and its phase-A edge clears every entry flag, with priority over the flag set, so no entry or flag that a drain step wrote is read. The predictions that a drain step loads under p16 belong to a step without decisions, and the next base's phase-A edge loads them again before any decision reads them.
* p15 saturates the confidence at 31 instead of 255. In a flop table the confidence only selects the shift, which is 6 for every value from 30 on, so both counters take the same steps.
* p18 swaps the two halves of T2's 4-bit index. T2 is indexed directly, so the change maps every context to another entry one to one, and all entries start each block initial together. p20, which repeats the lower half and so maps two contexts to one entry, is caught.

These arguments were made by reasoning over the RTL and no proof was run.

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/nce.toml --only lock,design,bench,coverage,mutants`` in ``make ci`` on a clean clone of commit d5a1e8b (the RTL with the start rule of a block during a drain, and the size_drain run). The design check and all twelve runs passed. Coverage and mutants also run in continuous integration.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - testbench runs
     - every run passes
     - 12 of 12
   * - simulation time of all runs
     - about 40 s
     - 0.33 s on the RTL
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
     - 90%, 18 of 20 caught, 1 proved equivalent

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
   * - 102
     - ``rtl/nce_table.sv`` line 115
     - ``lookup_row`` of T4 loaded in phase B instead of phase A
     - equivalent

Mutant 13, bit 27 of the STAT_STARVED sum inverted, survived an earlier draw although it is no long-counter case. The inverted bit toggles on every clk edge after a core reset, and a register read samples it on a cfg_clk edge, every second clk edge, so the value seen depends on the clk edge on which the reset was released. The resets run now releases its last pulse of both resets at the other cfg_clk phase and then checks STAT_STARVED, which catches it.

Mutant 96, the write response's hold term in ``nce_regs`` stuck at 1, survived the draw after the BVALID fix, because the testbench only ever lowered BREADY while a write was in progress. The testbench now checks on every cfg_clk edge that a valid response answers an outstanding request, and the regs run first idles for four cfg_clk cycles with both response readies low. A copy of the RTL with that mutant fails the regs run on the new check, and the mutant is caught in the draw above.

Mutant 19 inverts the node bit that selects which second-decision counter of a T8 slot is predicted and updated, for the prediction and the update alike. The counters of nodes 1 and 2 therefore trade places in every T8 slot. Both start at 0x8000 in the initial slot and in a replaced slot, the slot choice reads only the check and the confidence, and forwarding and write-back move whole rows, so every probability that leaves the table is unchanged.

Mutant 24 writes the T4 macro in phase A as well. In phase A the macro is enabled only when a base issues, at the row that base reads, so whenever a write-back is pending the mutant also writes the pending-data register into that row during the read. The project's macro model returns the row as it was before a write, so the base reads the right data. Its own write-back at the end of its c3 rewrites the whole row, and the only base that reads the row before then is the next one, which takes it from the forwarding path. When the write-back is cancelled because the next base starts a block, the row flags clear in the same step and the row reads as initial until a base of the new block writes it. The mutant is equivalent for a macro that returns the old row on a write cycle, as the project's model does.

Mutant 90 forces the value that ``pending_write`` of T12 holds across a phase-B edge to 1. The register loads on every phase-A edge, so it differs from the design only between a phase-B edge and the next phase-A edge. In that interval it drives only the macro write enable and the row flag update, which act only on an edge with ``phase_a`` low, and the table sees no such edge before the next phase-A edge other than a reset edge. A write on a reset edge goes to a row whose flag clears on the same edge, so it is never read. The cancelled write-back at a block start, which this mutant resembles, is tested by the block seams of the short_blocks case.

Mutant 102 loads ``lookup_row`` of T4 on the phase-B edge of a step instead of its phase-A edge. The row index comes from a history register that loads only on phase-B edges and during reset, so it holds one value through both cycles of a step, and both versions of ``lookup_row`` hold that value at the next phase-A edge, when the forwarding compare and ``pending_row`` sample it. After a core reset the two versions can differ in the first step, but ``lookup_valid`` and ``pending_write`` are then low, so the compare result is not used and the macro is not enabled at the differing address.

Failures found
--------------

The reset sweeps of the resets run failed on the frozen RTL of commit 00395b4. With the pins two clk cycles before a LEARN_RATE write, the write was accepted on the cfg_clk edge on which the synchronized configuration reset rose, and BVALID was high in the first cycle of the reset (clk cycle 8,855 of the run), against Fibrolite-NCE Interface, section Resets. ``nce_regs`` forced the three ready signals low through a gate from the synchronized reset, but BVALID and RVALID were registers that cleared only on the first edge of the reset. Reads showed the same with RVALID, and so did both resets together. Commit d76ef24 gates both valids with the synchronized reset, as the readies are, and all trials pass since. The resets run of commit 4aa78f7 prints the outcomes below, one letter per trial from the earliest pins to the latest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Write trials (pins -12 to 10)
     - Read trials (pins -11 to 4)
   * - ``rst_n``
     - ``NNNNNNNNNNNNNNNNNNNNNNN``
     - ``ZZZEEEEEEEECCCCC``
   * - ``cfg_rst_n``
     - ``NNNNNNNNRRRRRRRRNNNNNNN``
     - ``CCCCCCCCC--CCCCC``
   * - both
     - ``NNNNNNNNNNRRRRRRRRRRRRR``
     - ``ZZZZZZZZZ--CCCCC``

Here N, O and R are the new, old and reset values of LEARN_RATE in the trailers of block 0, E is SLVERR, C is OKAY with the six bases counted before the reset, Z is OKAY with 0, and a dash is a read whose response was abandoned.

Start state
-----------

The sign-off bench check builds the testbench with Verilator's ``--x-initial unique`` and starts each run with ``+verilator+seed+1`` alone. Without ``+verilator+rand+reset+2`` that option sets every variable to zero at time zero, so the RTL runs of the sign-off command start from all zeros, and only explicit unknown values, such as a macro model's output after an edge without ``ce_in``, are drawn from the seed. Random start states come from the command's gate-level runs, which run every testbench run on the synthesized and on the final netlist from three random states and from all ones. The four-state check below starts every flip-flop and macro row unknown.

The gate-level runs of runs r06, r07 and r08 passed from three random states and from all ones. The testbench, built with the same options, was run outside the sign-off command with ``+verilator+rand+reset+2`` and seeds 1, 2 and 3, and with ``+verilator+rand+reset+1`` (all ones). With seeds 1 and 3 and with all ones every run gave the same verdict as from zeros. With seed 2 every run stops on the first clk edge, before either reset has acted, on the overflow assertion at line 285 of ``rtl/nce_output.sv``. The assertion is enabled while the synchronized core reset is low, so it judges the random state before the first reset. Seeds 4 to 10, tried on the short_blocks run, pass.

Four-state reset check
----------------------

``scripts/xcheck/run.sh`` simulates the RTL in Icarus Verilog, in which every flip-flop and every macro row starts unknown, with the testbench ``tests/xcheck/nce_xcheck_tb.sv``. Both resets are held for their minimum lengths and released together. For 400 clk cycles after the release the testbench samples ``s_axis_tready``, the valid, last, TID and TKEEP of ``m_axis``, the ready and valid signals of AXI4-Lite and ``scan_out`` on every cycle, and the data and response signals while their valid is high. Meanwhile it sends one block of 20 bases with ``m_axis_tready`` low one cycle in four, writes and reads LEARN_RATE and reads ID, and checks the abort words and both trailers. The script prints ``XCHECK PASS`` when no sample is unknown and no check failed.

``scripts/xcheck/run.sh --self-test`` runs the same check on a copy of the RTL from which ``tests/xcheck/no_reset.patch`` removes the reset of ``s_axil_bvalid``. The self-test passes only if the copy fails the check on ``s_axil_bvalid``. On the current RTL the check samples 400 cycles with no unknown value, and the self-test reports ``s_axil_bvalid`` unknown in all 400 cycles of the broken copy.

Netlists and layout
-------------------

The whole ``signoff run signoff/nce.toml`` of run r08 (``make signoff`` on the sources of commit 553ba82, with the base stages of a clean clone of commit 9dfcee0, whose base inputs are the same; ``runs/r08_signoff.rst``) ran every testbench run on the synthesized and final netlists from three random start states and from all ones, and all 22 items passed. Its RTL-to-netlist check, equivalence, setup and hold in both modes at every corner, crossings, electrical limits, LVS by metal tracing and DRC passed, and its verdict was SIGNOFF PASS. ``scripts/scan/run.sh`` shifted its pattern through all 16 chains of r08's final database (``SCAN PASS``), and ``scripts/xcheck/run.sh`` passed.

ECO clock-wire check
--------------------

Each routed stage of the ECO reads the geometry of every clock net's wire before and after its detailed route and prints the clock nets whose geometry changed (``clock_wire_geometry`` and ``changed_clock_wires`` in ``flow/scripts/eco_route.tcl``). The geometry is the wire's segments merged into maximal runs on each layer and track, with its vias by name and place, because the router writes an unchanged wire again with other segment breaks. The check of run r08 and earlier compared each wire's length and number of entries. Its length was the text of a pointer to a 64-bit integer, which differs on every call, so every one of the 574 clock nets read as changed. On r08's databases the new check finds no clock net changed by the hold stage's route, from the database before it (``6_0_clocked_named.odb``) to the one after it (``6_1_fill.odb``).

``flow/scripts/clock_wire_self_test.tcl`` runs the check on a bad input after the ECO's last route, as a step of ``make eco``. It takes a clock net whose wire, decoded and written again unmoved, reads as unchanged. It then writes that wire again moved by one M5 pitch (0.048 um) along x, and passes only if the check names that net and no other. On r08's final database it chose ``clock_table12``, and the check named that net alone.

ECO marker recount
------------------

The hold stage is the ECO's last detailed route, and it runs in a process of its own (``flow/scripts/eco_hold_route.tcl``) that reads the database the hold repair writes after its incremental global route. Markers left after its second round are counted once more by a third round that destroys no wire and runs the router's iteration 0 over the written wires (``eco_detailed_route`` in ``flow/scripts/eco_route.tcl``), and that count is the ECO's marker count. In run r14 it counted the same 2 markers as the first two rounds. The first and second rounds' reports are kept as ``7_eco_hold_route_drc_round1.rpt`` and ``7_eco_hold_route_drc_round2.rpt``. In run r16 the stage, then still in the process of the hold repair, counted 3, 13 and 23 markers in its three rounds, and sign-off found two of them as shorts (``runs/r16_signoff.rst``). In run r17, in a process of its own, it counted 3 markers in each round, and sign-off's routing check, LVS and DRC passed (``runs/r17_signoff.rst``). Runs r12 and r13 ended their hold stage with an M2 short between ``table16/net7202`` and ``net11212`` beside hold buffer ``hold11229``, at x 136.399 to 136.463 um, y 102.636 to 102.654 um. In r13's final database the two nets' wires on that track stand 0.08 um apart. Trial T15 ran the router's iteration 0 over r13's final database, with fillers removed and no wire destroyed, at eight threads: it counted 0 markers on the whole block.

``scripts/marker_recount_self_test.tcl`` (``make marker-self-test``) gives that call a bad input. On the first M2 track where one signal net's run ends less than 0.3 um before another's begins, it extends the first run over the start of the second, runs the third round's router call, and passes only if the router counts a short that names both nets. Trial T15b made the same kind of bad input by hand on r13's final database: ``net11212`` was given an M2 run from x 136.413 um, over the via of ``table16/net7202`` to M3. The router's iteration 0 counted 1 marker, the short between those two nets at x 136.404 to 136.427 um, and did not mend it.

``make marker-self-test`` was run once, on r14's final database at eight threads (the script of the commit after 73875dd, which r14 built). It extended the M2 run of ``coder1/_1857_`` from x 97.020 to 97.310 um at y 1.125 um, over the start of ``coder1/_1858_`` at x 97.272 um, and the router counted 1 marker, the short between those two nets, so the self-test passed. That pass, in a session of its own, did not count the two shorts that r14's hold stage had counted three times over the same wires (``runs/r14_signoff.rst``).

Worst-path extraction
---------------------

``scripts/worst_paths.py`` reads the sign-off command's setup and hold reports of every mode and corner, writes a table of the worst slack of each with the full text of the worst setup and hold path of each mode, and fails on a missing report, a report without a path, an unreadable slack line or a path cut off before its slack. ``make signoff`` runs it on the run's reports and then on a bad input, the SS setup report of the functional mode cut to its first 20 lines, and fails unless the second call fails. In run r13 the first call read 12 reports, and the second failed with "the last path has no slack line" (``runs/r13_signoff.rst``).

Planted faults of the rule check
--------------------------------

``tests/rules/run.sh`` gives the rule check and the measurements a bad input. It copies the final database, plants one fault in each copy (``tests/rules/plant.tcl``), runs the script that must count it, and passes only if that script fails and names the fault. The faults are a two-input gate moved against a flip-flop (padding), a 2 um M7 wire on a reserved track (reserved_m7), a 3 um M3 wire on the net of ``clk`` (clock_layers), a database without the M7 track grid (reserved_m7 unchecked), a west pin moved to the east edge (``scripts/measure_pins.tcl``), every other logic cell swapped to SLVT (``scripts/measure_cells.tcl``) and four delay cells in front of one flip-flop's clock pin (``scripts/measure_clock.tcl``). A database that cannot be read must leave all three rules unchecked. ``make signoff`` runs it on the final database after the rule check and fails when it fails. In run r15 all 8 faults were counted (``runs/r15_signoff.rst``).

Not verified yet
----------------

The following are not verified yet:

* a BLOCK_SIZE write meeting a reset. The trials write LEARN_RATE, which takes the same path into the core, because a cut by BLOCK_SIZE changes the coded words and a case holds one expected stream.
* the RTL runs from a random start with the RTL assertions on. With ``+verilator+rand+reset+2`` and seed 2, every run stops before the first reset on the overflow assertion of ``rtl/nce_output.sv``, which judges the random state before any reset has acted. The gate-level runs from random starts, which carry no assertion, pass.
* why the router's rounds within the hold stage count two shorts that a router pass in a process of its own does not count over the same wires (trials T15, E2 and E3 in ``runs/r14_signoff.rst``). In run r16 the stage's last round counted 13 distinct markers; sign-off's routing check and LVS found the shorts on ``net6804`` among them and not the shorts between ``table12/net10223`` and ``table12/_1592_`` or between ``table12/_0672_`` and ``table12/_2869_``, for which the stage had routed both nets again. In trial T17, which routed again only ``table12/net10223`` of the first pair, sign-off found that short. The ECO's marker count rests on the router's own checker in the third round; the independent checks of the layout are sign-off's routing check, LVS and DRC with the kit's deck.
* that the ECO's router markers are absent from the layout. In run r17 the hold stage's router counted 3 markers (two M2 shorts and a V3 cut spacing beside the hold buffers of table T12) in each of its three rounds. Sign-off's routing check, LVS and DRC passed on the final database, but DRC with the kit's deck ran on 74 of the die's 368 windows, and no window was drawn at those markers on purpose.
* the logic that only ``MODELS`` = 6 and 7 build, beyond the testbench runs at those values and the faults of the flop-table probe: no line, branch or mutant measure, synthesis, gate-level run or four-state check has been run at 6 or 7.

Macro timing rests on typical-only views and is an estimate.

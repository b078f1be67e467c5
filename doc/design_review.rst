Design Review
=============

The architecture was reviewed before design work by reviewers who had no part in it, working concrete cases by reading and arithmetic. Rows R1 to R15 are the first review and rows S1 to S3 a second review, in which nothing was run either. Row D1 is a fault that the first two rounds missed and that was found in the RTL after release 1.1. Its fix changes the start of a block during a drain, and a third round reviewed that rule by reading and arithmetic. It found no failing case of the rule and three wording faults in the new text of Fibrolite-NCE Specification and Fibrolite-NCE Interface, which were corrected. Every fix is part of Fibrolite-NCE Specification and Fibrolite-NCE Interface. The runs named below are those of the testbench. A status of passes means that the run passed in ``signoff run signoff/nce.toml --only lock,design,bench,coverage,mutants`` on commit 894cd6f, and a check that has not been run is marked as not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The room check for step k+1 is made before the bytes of step k reach the buffer. With ``m_axis_tready`` low and a 16-byte buffer at 12 bytes, step k+1 is admitted and 4 bytes are lost.
     - serious
     - A step needs room for the bytes of two steps, counting a block end's flush, partial and trailer words.
     - stalls
     - passes
   * - R2
     - With no gap between blocks, the last decisions of a block reach the error stage after the shadow holds the next block's learning rate, so the block is coded with a rate that its trailer does not give.
     - serious
     - The learning rate is carried with each base, and the trailer is built when the block's last base issues.
     - learn_rate
     - passes
   * - R3
     - During a core reset no step is taken, so the pipeline clock gates stay closed and the synchronous resets never reach the pipeline. Stale decisions and unknown coder bounds reach ``m_axis`` after release.
     - serious
     - Every pipeline clock gate is open while the synchronized core reset is asserted, and the minimum reset length covers the synchronizer, the enable register and one gated edge.
     - resets, four-state reset check (``scripts/xcheck/run.sh``), netlist runs from a random start
     - passes (resets, four-state reset check), not run yet (netlist runs)
   * - R4
     - A block cut by a core reset leaves no delimiter, so its words and those of the next block form one TLAST group and the host decodes stale words.
     - serious
     - One abort word per TID after every core reset, a sequence number in the trailers, and a flag on the first block after a reset.
     - resets
     - passes
   * - R5
     - A ready flop cleared by the synchronized reset is still high on the reset's first edge, so a beat is accepted and lost. A configuration reset alone can also strand a master waiting for a response.
     - serious
     - Each ready, and BVALID and RVALID, is forced low through one gate from its domain's synchronized reset, and ``cfg_rst_n`` is shared with the AXI4-Lite master.
     - resets, with its sweeps of each reset across a register write and a statistics read
     - passes since commit d76ef24. The sweeps first found BVALID and RVALID high in the first cycle of a configuration reset, for a request accepted on the edge at which the reset acts, and the two valids were then gated like the readies
   * - R6
     - The kit's macro simulation model ORs each write into the row and drives X when not enabled, so no simulation can match the reference model.
     - serious
     - Every simulation uses the project's own macro models, which overwrite the row, and a macro output is used only in the cycle after its read.
     - every run, homopolymer (counters that fall), netlist runs
     - passes (every run), not run yet (netlist runs)
   * - R7
     - A hold between a macro read and the capture of its data lets a free-running macro clock repeat the pending write and reload its output, so the base after a stall takes another row's data.
     - serious
     - Each macro is clocked through its table's step clock gate, and the read and the capture fall in one step.
     - stalls, homopolymer
     - passes
   * - R8
     - A fully registered ``m_axis`` handshake cannot learn in time that a word was taken, so a word is sent twice or lost.
     - moderate
     - A two-entry output skid whose load enable alone is driven by ``m_axis_tready``, within 0.66 ns.
     - stalls
     - passes
   * - R9
     - Hold on the crossings between clk and cfg_clk ignores the lag of cfg_clk at the ports (35 to 45 ps at FF), so a path timed with no lag and 8 ps of uncertainty can race.
     - moderate
     - A port phase window of 0 to 60 ps, required of the chip. Sign-off rejects a source latency on a generated clock, so the window is added as clock uncertainty between the two clocks (68 ps for hold from clk to cfg_clk, 100 ps for setup from cfg_clk to clk).
     - sign-off timing at SS, TT and FF, run r05
     - passes after the hold ECO on the routed database (before it, hold at FF missed by 17.1 ps on 31 clk to cfg_clk endpoints)
   * - R10
     - A throughput figure counted at the ``s_axis`` handshake cannot see lost steps. A design that loses 8 steps at each block boundary prints 1,989 against the limit of 2,000.
     - moderate
     - The figure counts cycles between the first and last base issued into the core, and the testbench asserts two cycles between consecutive bases across block boundaries.
     - workload
     - passes
   * - R11
     - A block of one base adds at least four words, more than the port moves in one step, so it cannot keep one base every two cycles.
     - minor
     - The shortest block that keeps the rate is derived (four bases), and shorter blocks are coded correctly at a lower rate.
     - short_blocks
     - passes
   * - R12
     - The outline of 205 by 146 um gives 58.6% for 17,534 um2 of cells and macros, and channels of 20 um do not fit the core.
     - minor
     - A core of 209 by 150 um for 7,000 um2 of cells, with channels of 14 to 18 um.
     - floorplan check (``scripts/check_floorplan.tcl``) in continuous integration, run r05
     - passes (frozen outline, core 218.484 x 156.060 um for 8,583.6 um2 of synthesized cells with scan flops, 56.07%)
   * - R13
     - The macros' typical-only view understates them at SS (218 ps is about 330 ps there), and the 256x64's Liberty power at 800 MHz (about 2.3 mW) exceeds the required 2 mW.
     - minor
     - The read path is designed for 330 ps with a 10% derate, macro figures are marked as estimates, and the IR analysis uses the required powers with the Liberty figure given for integration.
     - sign-off timing of the read path, and ``scripts/report_macro_paths.tcl`` on the routed database at SS with extracted parasitics, reported against 330 ps
     - passes in r05 after the hold ECO. The worst slack from the macro outputs to their capture registers is 711 ps for T4, 685 ps for T8, 671 ps for T12, 670 ps for T16 and 625 ps for T20 with 240 ps of clock to output (218 ps derated), and 588, 562, 548, 547 and 502 ps with 363 ps (330 ps derated). These are estimates, because the macro view is typical only.
   * - R14
     - The requirements ask for an abstract that shows the reserved tracks as blockages, while the abstract leaves them open.
     - moderate
     - None to the design. The block holds the tracks as routing blockages in its own database, and the abstract leaves them open for the chip's router, as Fibrolite-NCE Interface, section Integration notes, states.
     - rule check, check of the abstract's M7 obstruction
     - passes: the rule check finds 0 of 866 tracks touched (r05), and ``scripts/check_abstract.tcl`` finds all 866 tracks open and every space between them obstructed in the abstract of r05, and fails on an abstract with M7 fully obstructed
   * - R15
     - With steps taken only when a base is ready, the last block of a stream never reaches the port when the input stops after its TLAST.
     - serious
     - Empty drain steps are taken when no base is ready and the end of a block is inside the pipeline.
     - drain
     - passes
   * - S1
     - Drain steps taken inside a block would put empty slots between its decisions and shift the mixer's seven-decision rule.
     - serious
     - Drain steps are taken only after a block's last base has issued.
     - drain, stalls, and an assertion in ``nce_control`` that a step without a base is taken only while no block is open (seen to fire on a copy that arms the drain after every base)
     - passes
   * - S2
     - With blocks of one or two bases, more than two blocks are in flight, which one-bit block tags cannot tell apart.
     - serious
     - Trailer words are queued per block at issue, the learning rate is carried per base, and every mixer update in flight is cancelled at each weight load.
     - short_blocks
     - passes
   * - S3
     - After a core reset the host could pair an old block on one TID with a new block of the same sequence number on the other.
     - serious
     - An abort word on either TID makes the host discard every incomplete or unpaired earlier block on both TIDs.
     - decoder test of the reference model, resets
     - passes
   * - D1
     - A block ended by BLOCK_SIZE inside a beat is followed by one to four bases of the next block, and the input stops. The next block's first base clears the drain, so the ended block's last decisions move on only with new bases and never reach the port.
     - serious
     - During a drain a block starts only when the input unit holds the bases that carry the drain out, or the new block's end, and otherwise waits for the drain to end. The design is rebuilt from synthesis and signed off as release 1.2.
     - size_drain with its size_starve sweep, homopolymer (directed starvation), block_size (pacing)
     - passes in ``make ci`` on commit d5a1e8b

Fibrolite-NCE Interface
=======================

The engine takes bases on a 32-bit AXI4-Stream slave, returns the coded bytes of its two coders on a 64-bit AXI4-Stream master with TID naming the coder, and holds its configuration and statistics behind an AXI4-Lite slave. Both streams run on ``clk`` and the AXI4-Lite slave on ``cfg_clk``. The stream format, the clocks, the resets and their minimum lengths are given in Fibrolite-NCE Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``cfg_clk``
     - in
     - 1
     - 
     - configuration clock, clk divided by 2, rising edges on alternate rising edges of clk
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low, also the reset of the AXI4-Lite interface
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - base beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - base beat accepted
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - 16 bases, base i in bits [2i+1:2i], base 0 first
   * - ``s_axis_tuser``
     - in
     - 4
     - clk
     - on a TLAST beat, the number of valid bases minus one, otherwise ignored
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - the last valid base of the beat ends a block
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - word accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - coded bytes, byte k in bits [8k+7:8k], or a trailer or abort word
   * - ``m_axis_tkeep``
     - out
     - 8
     - clk
     - valid bytes, 0xFF except on a partial word
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - set on trailer and abort words
   * - ``m_axis_tid``
     - out
     - 1
     - clk
     - 0 for coder 0 (first decisions), 1 for coder 1 (second decisions)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - cfg_clk
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - cfg_clk
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - cfg_clk
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg_clk
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - cfg_clk
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg_clk
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - cfg_clk
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - cfg_clk
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - cfg_clk
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg_clk
     - read response
   * - ``scan_en``
     - in
     - 1
     - clk, cfg_clk
     - scan shift enable, low in functional mode, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - clk, cfg_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, cfg_clk
     - scan chain outputs, tied low in the RTL and connected when the flow stitches the chains

The AXI4-Lite slave has no PROT signals. Both streams follow the AXI4-Stream handshake, and the AXI4-Lite slave follows the AXI4-Lite protocol.

Streams
-------

A block is coded from the beats accepted on ``s_axis``, in order. Each TID of ``m_axis`` carries, for every block, the coder's data and flush bytes in full words, a partial word when 1 to 7 bytes remain, and the block's trailer word with TLAST. Words of one TID leave in stream order. The word formats are given in Fibrolite-NCE Specification, section Output words.

The core takes one base every two clk cycles, so a full beat of 16 bases is consumed in 32 cycles. ``s_axis_tready`` falls when the input skid is full and rises when it has room. ``m_axis_tvalid`` stays high on a word until it is accepted, and ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tid`` hold with it, except during a core reset.

Register map
------------

The registers are 32 bits wide at byte addresses on ``cfg_clk``. Bits not listed read 0, and writes to them are ignored. WSTRB is honoured per byte on the read-write registers. The statistics count in clk, wrap at 32 bits, clear on a core reset, and are read directly, since the clocks are synchronous.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4E43_0051 (``MODELS`` = 5)
     - [31:16] 0x4E43, [15:8] 0, [7:4] ``MODELS``, [3:0] format version 1
   * - 0x04
     - LEARN_RATE
     - RW
     - 0x0000_0004
     - [7:0] learning rate of the mixer
   * - 0x08
     - BLOCK_SIZE
     - RW
     - 0x0001_0000
     - [23:0] most bases in a block, 0 meaning 2^24
   * - 0x10
     - STAT_BASES
     - RO
     - 0
     - bases issued into the core
   * - 0x14
     - STAT_BLOCKS
     - RO
     - 0
     - blocks ended, counted when the last base of a block issues
   * - 0x18
     - STAT_SIZE_ENDS
     - RO
     - 0
     - blocks ended by BLOCK_SIZE
   * - 0x1C
     - STAT_BYTES0
     - RO
     - 0
     - bytes emitted by coder 0, data and flush, counted when the output unit takes them from the coder, before their words reach the port
   * - 0x20
     - STAT_BYTES1
     - RO
     - 0
     - bytes emitted by coder 1, counted as for STAT_BYTES0
   * - 0x24
     - STAT_STARVED
     - RO
     - 0
     - steps not taken because no base was ready and no drain step was due, also while no block is open
   * - 0x28
     - STAT_HELD
     - RO
     - 0
     - steps not taken because an output buffer lacked room while a base or a drain step was ready (a step that lacks both is counted in STAT_STARVED only)

Every other address from 0x00 to 0xFC is unmapped. Address bits [1:0] are ignored, so an address that is not a multiple of 4 selects its word. An access normally returns OKAY. The error responses are listed under Requests that meet.

The slave takes one write and one read at a time. A write needs both its address and its data, which may arrive in either order or together, and it updates its register on the cfg_clk edge that accepts the later of the two. The next write is not accepted until the response of the one before has been taken. The same holds for reads. The response latency is not part of the interface, and a master must wait for BVALID and RVALID.

LEARN_RATE and BLOCK_SIZE are copied into core shadow registers when the first base of a block issues. A block is coded entirely with the values copied at its start, and its trailer gives the learning rate that it used.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is given below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Words of TID 0 and TID 1 ready in the same cycle
     - The order between the TIDs is free, except after a core reset, when TID 0's abort word and then TID 1's leave before any other word of either TID. Each TID keeps its own order, and the host pairs blocks by sequence number.
   * - A write and a read of one register accepted in the same cycle
     - The read returns the value before the write.
   * - A write and a read of different registers
     - Independent.
   * - A write of LEARN_RATE or BLOCK_SIZE and the start of a block
     - A write whose register update falls on an earlier clk edge than the shadow copy applies to the new block. A write whose update falls on the same clk edge as the copy is not seen by that block and applies from the next block. A block in progress never changes.
   * - A read of a statistics register and an event that it counts in the same cycle
     - The order is free. The read returns the count before or after that event.
   * - A read of a statistics register while the synchronized core reset is asserted
     - SLVERR with read data 0. ID, LEARN_RATE and BLOCK_SIZE read and write normally during a core reset.
   * - A write to a read-only register (ID, STAT_*)
     - SLVERR, and the write has no effect.
   * - A read or write of an unmapped address (0x0C, 0x2C to 0xFC)
     - DECERR with read data 0, and a write has no effect.
   * - A transfer in flight when ``cfg_rst_n`` is asserted
     - Abandoned on both sides, since the master shares the reset. No response follows it, and every register holds its reset value after the reset, whether or not the write took place.
   * - A block that starts while the configuration is in reset
     - The shadow copy takes the value the register holds at that edge, which is its reset value from the first edge of the synchronized configuration reset on.
   * - BLOCK_SIZE reached on the last valid base of a TLAST beat
     - The block is ended by TLAST. Trailer bit 57 stays 0 and STAT_SIZE_ENDS does not count it.
   * - BLOCK_SIZE reached inside a beat
     - The next base of the beat starts a new block, which a later TLAST or BLOCK_SIZE ends.
   * - Output back-pressure (``m_axis_tready`` low)
     - The word on the port is held, the output buffers fill, and the core holds whole steps while a buffer lacks room for two more steps, also when a block ends at the full point. ``s_axis_tready`` falls once the input skid is full. No byte is lost or repeated, and the coded stream is the same as without back-pressure. STAT_HELD counts the held steps.
   * - Input starvation (``s_axis_tvalid`` low)
     - The core holds whole steps and the coded stream is the same as without starvation. A block whose last base has issued, by TLAST or BLOCK_SIZE, drains to the port without further input. Words of a block that has not ended may wait until more bases arrive. STAT_STARVED counts the held steps.
   * - A new block starting while the one before drains
     - The new block's first base issues in the first step in which the input holds at least five bases from it on, a beat of it that ends with TLAST, or a further beat in the skid, and at the latest in the step after the drain, which is the sixth step after the last base of the block before. With the input always valid it issues in the next step. The draining block finishes unchanged.

Resets
------

Each reset acts from the third edge of its clock after the pin falls (the fourth when the first synchronizer flop misses the edge) through the second edge after the pin rises (the third when missed). The ready signals of its ports are low from the cycle after the second edge after the fall. A transfer accepted before the synchronized reset is asserted belongs to the traffic that the reset then drops. The minimum lengths are given in Fibrolite-NCE Specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome at the ports
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low while the synchronized core reset is asserted, also on a word that was valid and not yet accepted. Beats accepted and not yet issued, and words not yet sent, are dropped. After release each TID sends exactly one abort word before any other word, the next block has sequence number 0 and trailer bit 56 set, and the statistics count from 0 at release. The AXI4-Lite slave keeps working, except that statistics reads return SLVERR during the reset.
   * - ``cfg_rst_n`` alone
     - The registers return to their reset values. AWREADY, WREADY, ARREADY, BVALID and RVALID are low while the synchronized configuration reset is asserted. The streams keep running, and blocks already started keep their shadow values.
   * - Both together
     - Each has the effect it has alone. The first block after release uses the reset values of LEARN_RATE and BLOCK_SIZE unless they are written before its first base issues.
   * - The first cycle after a reset
     - A transfer offered in the first cycle after release is handled like any other. ``s_axis_tready`` is high in that cycle, since the input skid is empty.

LEARN_RATE and BLOCK_SIZE pass from the register block into the core at the shadow copy of a block start, and a statistics count passes from the core to the register block when a read address is accepted. The outcome when a reset meets one of these transfers is given below. A register changes on a cfg_clk edge, by the update of a write or by the first edge of the configuration reset, and a shadow copy on that same clk edge takes the value from before it.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Outcome
   * - A write of LEARN_RATE or BLOCK_SIZE whose address and data are both accepted before the configuration reset acts
     - The write takes effect, and the register holds the written value until the first edge of the reset. A block whose first base issues in that interval or on that first edge copies the written value, and a block that starts later copies the reset value. A response not taken by the time the synchronized reset is asserted is abandoned, and BVALID is low from that cycle, also for a write accepted on the edge that asserts the synchronized reset.
   * - A write not accepted before the configuration reset acts
     - The write has no effect. The master abandons it too, since it shares the reset, and a write offered after release is handled like any other.
   * - A write of LEARN_RATE or BLOCK_SIZE during a core reset
     - The register block keeps working, so the write is answered with OKAY and takes effect. The first block after release copies the registers when its first base issues, and so uses every write answered before the release.
   * - A read of a statistics register during a core reset
     - The outcome is fixed on the cfg_clk edge that accepts the read address. If the core reset acts on that edge, the read returns SLVERR with data 0. A read accepted on an earlier edge returns OKAY with the count from before the reset, and its response is given normally while the core reset acts. A read accepted after release returns OKAY with the count since release.
   * - A read in flight when the configuration reset acts
     - A response not taken by the time the synchronized reset is asserted is abandoned, and RVALID is low from that cycle, also for a read accepted on the edge that asserts the synchronized reset.
   * - Both resets and a write or a read
     - Each reset has the outcome it has alone. A block that starts after release copies the reset values, unless a write is accepted after the configuration reset is released and before the block's first base issues.

Integration notes
-----------------

The engine is handed to the chip as the hard macro ``nce``, 221.508 by 158.220 um. ``make views`` builds its views from the final database of the flow (the hold ECO's variant) into ``build/views``, and fails when a view cannot be built or a check of a view fails. The views of release 1.2 were built by ``make -o eco views`` from the final database of run r17, in the run's own checkout, so the ECO was not rebuilt. The figures below are from run r17 unless they name another run.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Use
   * - ``nce.gds``
     - layout of the final database
     - merged into the chip's GDS for its DRC and LVS
   * - ``nce.lef``
     - abstract
     - chip floorplan and routing: outline, pins, and obstructions on M1 to M9 with the reserved M7 tracks left open
   * - ``nce.v``
     - final netlist
     - gate-level simulation, equivalence and flat timing at the chip, and the order of the scan chains
   * - ``nce_nominal.spef``
     - parasitics of the final layout, the one RC corner of the kit
     - flat timing with ``nce.v``
   * - ``nce_func.sdc``, ``nce_shift.sdc``
     - the block's constraints in functional mode and in scan shift
     - timing the block alone with ``nce.v`` and the SPEF. They source the sign-off command's ``sdc.tcl``, which sets the port budgets at the mean clock arrival of the block's registers, so they are not read at the chip
   * - ``nce_ss.lib``, ``nce_tt.lib``, ``nce_ff.lib``
     - timing models
     - chip-level timing at each corner
   * - ``nce_rule_check.rpt``
     - report of ``scripts/rule_check.tcl``
     - the violations of the three manufacturability rules on the final database
   * - ``check/``
     - model comparison
     - the SDC that the models are written from, and each model's comparison with timing on the routed database

``scripts/check_abstract.tcl`` checks that every reserved M7 track is open over the die height, that the rest of M7 is obstructed and that every signal port is a pin. ``scripts/check_timing_model.tcl`` compares each model with timing on the routed database. ``make views`` also runs each check on a bad input, the abstract with all of M7 obstructed and the FF model against SS timing, and fails if either passes. In run r17 every view was built and every check gave the expected result. The abstract check found all 866 reserved tracks open and all 250 signal ports as pins, and it failed on the fully obstructed M7. The three timing models matched STA on the routed database within 0.00 ps on setup and hold and 3.41 ps on output delays, while the FF model against SS timing was off by up to 170.66 ps on setup and hold and failed. The rule check of run r17 counts no padding, no reserved-track and no clock-layer violation. The sign-off command gives SIGNOFF PASS on run r17, with hold at FF met by 5.9 ps on a path that ends at a macro pin in ``table12`` (an estimate, because it rests on the typical macro view). The release bars of the sign-off command pass as well, and these views are those of release 1.2. Release 1.0 (run r08) carried 21 clock wires on M2 to M4 against the block's rule for clock nets above the leaf level.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Macros
     - RC
     - Model
   * - SS, setup
     - kit SS Liberty, 0.63 V, 100 C
     - typical view
     - nominal
     - ``nce_ss.lib``
   * - TT, power and static drop
     - kit TT Liberty, 0.70 V, 25 C
     - typical view
     - nominal
     - ``nce_tt.lib``
   * - FF, hold
     - kit FF Liberty, 0.77 V, 0 C
     - typical view
     - nominal
     - ``nce_ff.lib``

The kit's extraction rules for OpenRCX hold one RC corner, so a single SPEF serves all three corners and the corners differ in the cells only. The kit has TT Liberty of its own beside SS and FF, and the TT model is made from it. The macros have a typical view only (0.7 V, 25 C), which stands in at every corner, and the SDC derates the macros' arcs by 10% at each. Figures that rest on it are estimates: the macros' clock to output, setup and hold (218 ps, 50 ps and 50 ps in the typical view, with the read path designed for 330 ps at SS), the macro power, and so the block's power and static drop. The block registers every port, so no arc of the models passes through a macro.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` from the routed database with its extracted parasitics, in a session with one corner's libraries loaded. With several corners loaded, every model would take the slow corner's clock-to-output delays. The functional SDC is used without its ``set_driving_cell`` and ``set_load`` lines (``check/func_model.sdc``), because the tool counts a port's driving cell into every arc and the external load into every output delay on top of the load table that it writes. In run r05 the driving cell on ``clk``, whose pin carried 16 fF, would have added about 60 ps at SS to every arc timed against it, and the load about 25 ps to each output delay. ``scan_en`` is left free in that SDC, as in the flow, so the models hold the scan arcs beside the functional ones, and the chip sets the mode by case analysis in its own constraints.

A model gives setup and hold for each input against the rising edge of ``clk`` or ``cfg_clk``, a clock-to-output delay for each output as a table over the load, and the shortest and longest path of each clock tree. ``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and enter two-flop synchronizers. Their setup arcs come from the block's own bound on the wires to the synchronizers rather than from a register, they have no hold arcs, and the chip need not time them against the clocks.

The comparison takes five or six ports of each interface and times them on the routed database at the model's corner, with the same SDC and 10 fF on every output. It passes when every setup and hold figure is within 2 ps of the model and every output delay within 10 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest difference, setup and hold
     - Largest difference, output delay
     - Run
   * - SS
     - 76
     - 0.00 ps
     - 3.41 ps
     - r17
   * - TT
     - 76
     - 0.00 ps
     - 2.53 ps
     - r17
   * - FF
     - 76
     - 0.00 ps
     - 2.40 ps
     - r17

The models leave out three effects, which the chip must allow for at the block's ports:

* On-chip variation. The tool sets the SDC's derates aside while it writes, so the arcs carry none of the block's 5%. With it, the sampled setup and hold requirements are up to 36.0 ps larger at SS, 25.6 ps at TT and 19.8 ps at FF, and the output delays up to 31.4 ps later at SS (column ``ocv`` of the comparison reports, run r17).
* The early output delay. A model gives each output one clock-to-output delay, the late one, and the chip's hold analysis reads that figure too. The table below gives, for each interface, the earliest change of an output after the clock edge at the pin, without derate, and the largest amount by which the model's delay of an output exceeds that output's own earliest change. The chip must time hold on these outputs from the earliest figures.
* The block's own wire to an output pin. The load table stands for the whole output net, so the chip reads a delay early by the wire inside the block, by up to 3.4 ps at SS on a scan output (``scan_out[0]``) and under 1 ps on the stream and AXI4-Lite outputs (column ``diff`` of the SS comparison report, run r17).

.. list-table::
   :header-rows: 1

   * - Outputs
     - Earliest change at FF
     - Earliest change at SS
     - Model later than the earliest at FF
     - Run
   * - ``s_axis_tready``
     - 243.7 ps
     - 391.1 ps
     - 33.9 ps
     - r17
   * - ``m_axis_*``
     - 228.9 ps (``m_axis_tkeep[7]``)
     - 367.1 ps
     - 99.7 ps (``m_axis_tvalid``)
     - r17
   * - ``s_axil_*``
     - 257.7 ps (``s_axil_rdata[21]``)
     - 450.4 ps
     - 41.4 ps (``s_axil_rvalid``)
     - r17
   * - ``scan_out``
     - 215.4 ps (``scan_out[8]``)
     - 352.2 ps
     - 22.1 ps (``scan_out[11]``)
     - r17

Pins
~~~~

Positions are pin centres along the edge, measured from the die's lower-left corner in the final database. A pin on M4 is 0.084 by 0.024 um, one on M5 0.024 by 0.084 um and one on M6 0.256 by 0.032 um, each at the die edge, and the abstract gives every pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position (um)
     - Run
   * - base stream
     - ``s_axis_*``, 39
     - west
     - M4
     - y = 56.556 to 60.492
     - r17
   * - configuration
     - ``s_axil_*``, 98
     - west
     - M4
     - y = 23.724 to 56.460
     - r17
   * - compressed stream
     - ``m_axis_*``, 76
     - east
     - M4
     - y = 2.028 to 27.852
     - r17
   * - core clock
     - ``clk``
     - west
     - M6
     - y = 78.800
     - r17
   * - configuration clock
     - ``cfg_clk``
     - west
     - M6
     - y = 29.456
     - r17
   * - core reset
     - ``rst_n``
     - west
     - M4
     - y = 59.436
     - r17
   * - configuration reset
     - ``cfg_rst_n``
     - west
     - M4
     - y = 30.924
     - r17
   * - scan enable
     - ``scan_en``
     - south
     - M5
     - x = 2.220
     - r17
   * - scan inputs
     - ``scan_in[15:0]``
     - south
     - M5
     - x = 13.452 to 193.452
     - r17
   * - scan outputs
     - ``scan_out[15:0]``
     - south
     - M5
     - x = 25.068 to 212.748
     - r17
   * - supply
     - ``VDD``, ``VSS``
     - over the die
     - M9
     - 30 straps each, 1.6 um wide, from y = 1.071 to 157.149, VDD centred at x = 9.112 + 7.2k and VSS at x = 5.512 + 7.2k (k = 0 to 29)
     - r17

The clock pins load the chip with 17.9 fF at SS to 18.8 fF at FF on ``clk`` and 1.3 fF on ``cfg_clk``, as the models of run r17 give them.

Clocks
~~~~~~

clk and cfg_clk must come from one source. At the block's ports the rising edge of cfg_clk must lag the coincident rising edge of clk by 0 to 60 ps at every corner. This window is a requirement on the chip's clock generator, and the block's timing is closed against it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay at SS
     - Insertion delay at FF
     - Tree from the pin at SS
     - Tree from the pin at FF
     - Run
   * - ``clk``
     - 1.25 ns
     - 359.9 ps
     - 211.1 ps
     - 238.2 to 298.0 ps
     - 154.1 to 197.6 ps
     - r17
   * - ``cfg_clk``
     - 2.5 ns
     - 364.2 ps
     - 214.0 ps
     - 327.5 to 340.5 ps
     - 193.5 to 202.2 ps
     - r17

The insertion delay is the mean arrival at the registers as ``scripts/measure_clock.tcl`` gives it, with extracted parasitics, one corner per session, the late 5% derate and the SDC's BUFx2 driver at the clock pin. That driver adds about 60 ps at SS and 30 ps at FF on ``clk`` and under 4 ps on ``cfg_clk`` (run r05), because of their pin loads. The tree from the pin is the shortest and longest rising-edge path of each tree in the models, without driver or derate. In run r17 the skew is at most 47.2 ps in each tree at SS and 37.0 ps at FF. The mean register arrival of ``cfg_clk`` is 4.2 ps later than that of ``clk`` at SS and 2.8 ps later at FF.

Reset sequencing
~~~~~~~~~~~~~~~~

Both resets are active low and asynchronous at the pins, and each enters a two-flop synchronizer on its own clock. Every reset inside the block is synchronous, so both clocks must run while a reset is asserted, for at least the minimum lengths given in Fibrolite-NCE Specification, section Resets. At power-up both resets must be held asserted until both clocks run, and then for those lengths. The resets may be asserted and released alone or together, in any order.

``cfg_rst_n`` must be the reset of the AXI4-Lite master as well. ``rst_n`` acts as the interface reset of both streams, so the aggregator and the stream sink must accept that ``m_axis_tvalid`` falls during a core reset without a handshake, and that a word withdrawn this way is closed by the abort words.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
     -
   * - flops per chain
     - 558 on chains 0 to 4, 557 on chains 5 to 15
     - r17
   * - shift
     - 100 MHz with ``scan_en`` high, the tester driving ``clk`` and ``cfg_clk`` in phase with the chip's divider bypassed
     -
   * - change of clock
     - chain 0 only: 110 cfg_clk flops (the configuration registers and the configuration reset synchronizer), the lockup latch ``scan_lockup_0``, then 448 clk flops
     - r17
   * - inversion
     - one per flop, so the 557-flop chains invert from input to output and the 558-flop chains do not
     - r17

The lockup latch is a ``DLLx1`` on cfg_clk, open while cfg_clk is low, and adds no shift cycle. Every clock gate takes ``scan_en`` on its test enable, so every register shifts while it is high, and no chain ends on the first stage of a synchronizer. ``scan_en`` must be low in functional mode. The flow stitches the chains after placement, so their order is read from the final netlist. The scan shift simulation (``scripts/scan/run.sh``) passes through every chain of the final database of run r17.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - power on the workload, at TT
     - 71.3 mW (estimate)
     - r17
   * - standard cells
     - 26.6 mW: clock 8.1, registers 9.8, logic 8.7
     - r17
   * - macros, from their Liberty
     - 18.1 mW, about 2.3 mW each (estimate)
     - r17
   * - macros, required load added by the analysis
     - 26.5 mW: 3.5 mW for each 256x128, 2 mW for the 256x64
     - r17
   * - static drop, VDD
     - 1.20% (8.42 mV) of 3%
     - r17
   * - static drop, VSS
     - 1.87% (13.1 mV) of 3%
     - r17

The figures come from the sign-off power and drop analysis at TT on the workload run of the testbench, and rest on the typical-only macro views. The analysis adds the required macro load to what each macro's Liberty gives, so each 256x128 is analyzed at about 5.8 mW and the 256x64 at about 4.3 mW. The kit's Liberty of the 256x64 gives about 2.3 mW at 800 MHz, above the 2 mW required, and the chip's power budget should carry the higher figure.

The supply pins are the M9 straps listed under Pins. The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that carries power only, as given in Fibrolite-NCE Specification, section Power grid. The drop is measured from source points on M9 at an assumed bump array of 50 um per rail, VDD bumps at 25 + 50i um in x and y from the die origin and VSS bumps shifted by 25 um in both, each bump a 16 um pad that joins every M9 strap of its net beneath it. The chip's bump map must give the block at least this much.

The block's share of the chip's static drop limit is 3% per rail, counted from those bumps to the cells. The drop in the chip's bumps, package and any grid between a bump and the block's M9 adds to the block's, so the chip must keep it within the chip-level limit less 3%.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every fourth M7 track, counted from the first track of the M7 grid, is kept free over the whole block for chip-level nets. M7 runs vertically at a 64 nm pitch from x = 0.016 um of the block's origin, so the reserved tracks lie at x = 0.016 + 0.256k um (k = 0 to 865, 866 tracks over the 221.508 um die). The block holds these tracks as routing blockages in its own database and places no wire, via or pin on them (``nce_rule_check.rpt``, rule ``reserved_m7``). The abstract obstructs M7 over the block but leaves each reserved track open, 96 nm wide (the track's 32 nm wire and the 32 nm M7 spacing on each side), because the chip's router must be able to place its nets on them. The block's own M7 wires on the neighbouring tracks begin at the edges of that opening. M1 to M6, M8 and M9 are obstructed over the whole block, so the reserved tracks are the only routing that the chip has over it. The blockages in the block's database, and not the abstract, are therefore what shows the reserved tracks as blockages.

Host
~~~~

The host pairs the blocks of the two TIDs by sequence number, and an abort word on either TID, in port order, makes it discard every incomplete or unpaired earlier block on both TIDs. The rule and the word formats are given in Fibrolite-NCE Specification, section Output words.

Fibrolite-NCE Specification
===========================

Fibrolite-NCE encodes a stream of nucleotide bases with a context-mixing model and two binary arithmetic coders. Sixteen engines stand side by side on the sequencer ASIC behind the base-call aggregator, and each takes one lane group at 400 Mbase/s, which is one base every two cycles of its 800 MHz core clock. The engine only encodes. The host decoder mirrors the model bit for bit, so every rule under Stream format changes the coded bytes and is part of the format.

The engine is one flat block, ``nce``, closed on ASAP7. It stays flat because the mixer gathers the output of every table, and a partition boundary would cut either its seven-cycle loop or the paths from the tables to the mixer. It contains about 70,000 standard cells and eight SRAM macros. The ports and registers are specified in Fibrolite-NCE Interface.

Models
------

The number of context models, ``MODELS``, sets the size of the engine more than anything else. Six were planned, and five to seven are accepted at the same throughput. The plan estimated about 50,000 placed standard cells. The first synthesis at ``MODELS`` = 6 gave 79,048 cells, so ``MODELS`` is 5, the smallest accepted value, which drops the order-2 flop table (see the run record of the first synthesis), and the planned size is corrected to about 70,000 cells (section Size and threshold voltage). There are eight macros in every case.

.. list-table::
   :header-rows: 1

   * - Model
     - Order
     - Index
     - Storage
     - Present for
   * - T1
     - 1
     - direct, 2 bits
     - flip-flops, 4 entries
     - ``MODELS`` = 7
   * - T2
     - 2
     - direct, 4 bits
     - flip-flops, 16 entries
     - ``MODELS`` = 6 and 7
   * - T4
     - 4
     - direct, 8 bits
     - one 256x64 macro
     - every value
   * - T8
     - 8
     - hashed, 8-bit row and 8-bit check
     - one 256x128 macro
     - every value
   * - T12, T16, T20
     - 12, 16, 20
     - hashed, bank bit, 8-bit row and 8-bit check
     - two 256x128 macros each
     - every value

Mixer input i counts the models that are present in the order of this table, so T20 is always the last input.

Stream format
-------------

Bases and blocks
~~~~~~~~~~~~~~~~

A beat of ``s_axis_tdata`` carries 16 bases, base i in bits [2i+1:2i] and base 0 first. A base is a code from 0 to 3 (A, C, G and T), and only the code enters the model. On a beat with TLAST, ``s_axis_tuser`` holds the number of valid bases minus one, so bases 0 to TUSER are valid and the rest are ignored. On every other beat all 16 bases are valid and TUSER is ignored.

A block ends with the last valid base of a TLAST beat or with its BLOCK_SIZE-th base, whichever comes first. BLOCK_SIZE is 24 bits wide and the value 0 means 2^24. When BLOCK_SIZE ends a block, the next base starts a new block, also within the same beat, and a later TLAST closes that block as usual. A block is ended by BLOCK_SIZE when it reaches BLOCK_SIZE bases and its last base is not the last valid base of a TLAST beat. A block is never empty.

Every block starts from the initial model, which is an empty history, initial table entries, initial weights and reset coders. While the input skid holds the next beat, as it does with the input always valid, blocks follow each other without a gap.

Decisions
~~~~~~~~~

Base b is coded as two binary decisions. The first codes y1 = b[1] at tree node 0. The second codes y0 = b[0] at tree node 1 + y1. Decisions are numbered within a block, and base n gives decisions 2n and 2n+1. Coder 0 codes every first decision and coder 1 every second decision.

History and contexts
~~~~~~~~~~~~~~~~~~~~

The history holds the last 20 bases of the block, h[0] being the previous base and h[19] the oldest. At block start every h[j] is 0. After a base is coded the history shifts by one place and h[0] takes the base. The context of order k is ``ctx_k = sum over j < k of h[j] << 2j``, which is 2k bits wide with h[0] in bits [1:0].

T1, T2 and T4 are indexed directly by ``ctx_1``, ``ctx_2`` and ``ctx_4``. T4 uses ``ctx_4`` as its macro row and needs no check, since the index is the context itself. The hashed tables use a 17-bit hash::

   x      = ctx_k zero-extended to 51 bits
   c0     = x[16:0]
   c1     = x[33:17]
   c2     = x[50:34]
   hash   = c0 ^ rotl17(c1, 5) ^ rotl17(c2, 11) ^ SALT_k
   rotl17(v, r) = ((v << r) | (v >> (17 - r))) & 0x1FFFF
   check  = hash[16:9]

.. list-table::
   :header-rows: 1

   * - Order
     - SALT_k
     - Bank
     - Row
   * - 8
     - 0x0A5A5
     - none (hash[8] is unused)
     - hash[7:0]
   * - 12
     - 0x13C3C
     - hash[8]
     - hash[7:0]
   * - 16
     - 0x1E1E1
     - hash[8]
     - hash[7:0]
   * - 20
     - 0x0B4D2
     - hash[8]
     - hash[7:0]

The bank bit selects one of the table's two macros.

Slots and rows
~~~~~~~~~~~~~~

A slot is 64 bits wide. A hashed row of 128 bits holds slot 0 in bits [63:0] and slot 1 in bits [127:64]. A T4 row and a flop-table entry each hold one slot, whose check field is always written 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - check
   * - [23:8]
     - counter of node 0
   * - [39:24]
     - counter of node 1
   * - [55:40]
     - counter of node 2
   * - [63:56]
     - confidence

A counter is P(bit = 1) in units of 2^-16, unsigned. The initial slot has check 0, every counter at 0x8000 and confidence 0. A row whose valid flag is clear reads as initial slots, and the flop tables start every block with all entries initial.

A hashed lookup for check c uses slot 0 when its check equals c, else slot 1 when its check equals c. On a miss the victim is slot 1 if its confidence is lower than that of slot 0, and slot 0 otherwise. The victim is replaced by an initial slot with check c and is then used. The slot not used is written back unchanged. A direct table always uses its one slot.

The predictions are taken from the used slot before its update, pA = counter[0] >> 4 for the first decision and pB = counter[1 + y1] >> 4 for the second, each 12 bits wide. Each table is read and written once per base, and the next base of the block sees the updated row.

Counter and confidence update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After base b = (y1, y0), counter[0] is updated with y1 and counter[1 + y1] with y0. The third counter keeps its value, and so does the check. The shift s follows from the confidence c before the update.

.. list-table::
   :header-rows: 1

   * - Confidence c
     - Shift s
   * - 0 to 1
     - 2
   * - 2 to 5
     - 3
   * - 6 to 13
     - 4
   * - 14 to 29
     - 5
   * - 30 to 255
     - 6

::

   bit 1:       ctr = ctr + ((65535 - ctr) >> s)
   bit 0:       ctr = ctr - (ctr >> s)
   confidence = min(255, c + 1)

Stretch and squash
~~~~~~~~~~~~~~~~~~

Both functions interpolate linearly between 33 table points spaced 128 apart. ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

::

   stretch(p), p in 0..4095:
      i  = p >> 7
      f  = p & 127
      st = T[i] + (((T[i+1] - T[i]) * f) >>> 7)

   squash(x), x signed:
      x  = clamp(x, -2047, 2047)
      u  = x + 2048
      i  = u >> 7
      f  = u & 127
      p  = clamp(S[i] + (((S[i+1] - S[i]) * f) >> 7), 1, 4095)

T[i] is round(256 ln(x / (1 - x))) at x = i / 32, with both ends clamped to -2047 and 2047. S[i] is round(4096 / (1 + exp(-(128 i - 2048) / 256))), clamped to 1 and 4095. The tables below are normative.

===  =====  ====
i    T[i]   S[i]
===  =====  ====
0    -2047  1
1    -879   2
2    -693   4
3    -581   6
4    -498   10
5    -432   17
6    -375   27
7    -326   45
8    -281   74
9    -240   120
10   -202   194
11   -166   311
12   -131   488
13   -97    747
14   -64    1102
15   -32    1546
16   0      2048
17   32     2550
18   64     2994
19   97     3349
20   131    3608
21   166    3785
22   202    3902
23   240    3976
24   281    4022
25   326    4051
26   375    4069
27   432    4079
28   498    4086
29   581    4090
30   693    4092
31   879    4094
32   2047   4095
===  =====  ====

Mixer
~~~~~

The inputs of decision d are st_i = stretch(p_i) for each model i, where p_i is pA or pB of that model. There are twelve weight sets of ``MODELS`` signed 16-bit weights in Q14 format (16384 is 1.0). Decision d uses set = node * 4 + prev, where node is its tree node and prev is h[0] (0 for the first base of a block). Both decisions of a base use the same prev.

::

   dot      = sum over i of w[set][i] * st_i        (signed, exact)
   x        = dot >>> 14
   p        = squash(x)
   err      = (bit << 12) - p
   e        = clamp((err * lr) >>> 8, -2047, 2047)
   delta_i  = (e * st_i + 512) >>> 10
   w[set][i] = clamp(w[set][i] + delta_i, -32768, 32767)

Here lr is the LEARN_RATE of the block (0 to 255) and p is the 12-bit probability that the bit is 1, which goes to the coder. At each block start every weight of every set is loaded with 4096 (0.25).

The update of a decision reaches the weights under the seven-decision rule. Decision d reads weights that contain the updates of every decision up to d - 7 of the same block, applied in decision order and each saturating, and none of the updates of decisions d - 6 to d - 1. In a sequential model this means that the update of decision d - 7 is applied just before decision d is computed, when d is 7 or more. Updates that have not been applied when the block ends are dropped.

Coders
~~~~~~

Each coder holds a 32-bit low bound x1 and high bound x2, set to 0 and 0xFFFFFFFF at block start. A bit y with probability p from the mixer is coded as follows, all arithmetic being 32-bit unsigned::

   xmid = x1 + ((x2 - x1) >> 12) * p
   y = 1:  x2 = xmid
   y = 0:  x1 = xmid + 1
   while ((x1 ^ x2) & 0xFF000000) == 0:
      emit x2 >> 24
      x1 = x1 << 8
      x2 = (x2 << 8) | 0xFF

A decision emits from zero to four bytes. After the last decision of a block for that coder, the coder flushes the four bytes of x1, most significant first, and then returns to its start values for the next block. The decoder takes the first four bytes as x, decodes y = 1 when x is at most xmid, and shifts in bytes as the coder shifted them out.

Output words
~~~~~~~~~~~~

The bytes of each coder, data and flush, are packed into 64-bit words on their own TID (0 for coder 0, 1 for coder 1). The k-th byte of a word is placed in bits [8k+7:8k]. A full word leaves with TKEEP 0xFF and TLAST 0. At block end, after the flush bytes, a partial word of 1 to 7 bytes leaves with TKEEP (1 << nbytes) - 1 and TLAST 0. The trailer word follows with TKEEP 0xFF and TLAST 1. Both TIDs carry the same trailer for a block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Trailer field
   * - [15:0]
     - block sequence number, 0 for the first block after a core reset, incremented per block and wrapping
   * - [40:16]
     - number of bases in the block
   * - [48:41]
     - LEARN_RATE used by the block
   * - [51:49]
     - ``MODELS``
   * - [55:52]
     - format version, 1
   * - [56]
     - first block after a core reset
   * - [57]
     - block ended by BLOCK_SIZE
   * - [62:58]
     - 0
   * - [63]
     - 0, marking a trailer

An abort word has TKEEP 0xFF, TLAST 1, bit 63 set, the format version in [55:52], ``MODELS`` in [51:49] and every other bit 0. After every core reset TID 0 sends exactly one abort word and then TID 1 does the same, and both abort words leave before any other word of either TID. Words of one TID leave in stream order, and apart from the abort words the order between the two TIDs is free.

The host pairs the blocks of the two TIDs by sequence number. An abort word on either TID, taken in port order, makes the host discard every incomplete or unpaired earlier block on both TIDs. Without this rule a block cut short on one TID by a core reset could be paired with a new block of the same sequence number on the other TID.

Pipeline
--------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``nce_input``
     - clk
     - registered skid on the base stream, unpacking to one base at a time
   * - ``nce_control``
     - clk
     - base steps and the advance enable, block length, drain steps, trailer words, shadows of LEARN_RATE and BLOCK_SIZE
   * - ``nce_history``
     - gated clk
     - the last 20 bases, direct indexes, hashes
   * - ``nce_table``
     - gated clk
     - one per macro table, with read, row valid flags, forwarding, slot choice, update and write-back
   * - ``nce_flop_table``
     - gated clk
     - T1 and T2 in flip-flops
   * - ``nce_stretch``
     - gated clk
     - one per model
   * - ``nce_mixer``, ``nce_squash``
     - gated clk
     - weight sets, dot product, squash, error and update
   * - ``nce_coder``
     - gated clk
     - two, one per TID
   * - ``nce_output``
     - clk
     - byte packing per coder, trailer and abort words, arbitration and the ``m_axis`` skid
   * - ``nce_regs``
     - cfg_clk
     - AXI4-Lite slave and configuration registers
   * - ``nce_stats``
     - clk
     - statistics counters
   * - ``nce_sram_256x128``, ``nce_sram_256x64``, ``nce_clock_gate``, ``nce_reset_sync``
     - 
     - wrappers of the macros, the integrated clock gate and the two-flop reset synchronizer

Base steps and the advance enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core pipeline, from issue to the coders, moves in base steps of two clk cycles, phase A and then phase B. Every macro may be read in phase A and written in phase B, so a single-port macro gives one read and one write per base.

A step is taken when both conditions hold:

1. A base is ready, or no base is ready while the most recently issued base ended its block and the end of that block is still inside the pipeline (a drain step). A drain takes five steps, after which the last decisions of the block have reached the output unit. During a drain the first base of the next block is ready only when the input unit holds at least five bases from it on, holds it in a beat that ends with TLAST, or holds a further beat in its skid. Otherwise that base waits until one of these holds or the drain has ended.
2. Each coder's output buffer can take, beyond everything already in flight, the most that two steps can add, which is twice the sum of 4 data bytes, 4 flush bytes, one partial word and one trailer word.

Otherwise the whole pipeline holds for the step. The second condition covers the step whose bytes are still on their way as well as the next one, because the enable for a step is made before the bytes of the step before it reach the buffer. A drain step is never taken inside a block, because an empty slot between two decisions of one block would break the seven-decision rule. Once the next block's first base has issued, the ended block's last decisions therefore move on only with that block's bases. The start rule of the first condition makes sure that the bases which carry them to the output unit are already in the input unit, or that the new block ends among the bases held and then drains in turn. Every ended block thus reaches the port without further input. With the input always valid the skid always holds a further beat, so the first base of a block issues in the step after the last base of the block before, and the rate is kept across block boundaries.

The advance enable (``adv_en``) is computed a cycle ahead, registered in ``nce_control`` and held high for both cycles of a taken step. It drives the clock gates of the pipeline, one ``nce_clock_gate`` per unit and stage group, so the enable never has to reach thousands of flip-flops in one cycle. Every edge that a pipeline unit sees is an advance edge, and every latency inside the pipeline is fixed in advance cycles. The decision order therefore never depends on input starvation or output back-pressure. Each gate is also open while the synchronized core reset is asserted, because the resets are synchronous and a closed gate would keep its flip-flops from ever seeing the reset. The input skid, the output buffers and the register block run on free clocks.

Timeline
~~~~~~~~

Base n issues in advance cycle c0, a phase-A cycle. Base n+1 issues in c2 when the next step is taken. Each entry names the cycle in which the value is valid, and the register at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - c0
     - A
     - Control drives the issue bundle (valid, base, first and last of block, learning rate). Each table presents its macro address from the history outputs, and the macro reads on the edge at the end of c0. The history shifts in the base at the end of c0.
   * - c1
     - B
     - Macro data out, through the 2:1 forwarding mux into the row register at the end of c1. The history registers the indexes of the next base.
   * - c2
     - A
     - Check compare, slot choice and counter update. pA, pB and the new row are registered at the end of c2.
   * - c3
     - B
     - The row is written back on the edge at the end of c3. The stretch unit takes pA.
   * - c4
     - A
     - The stretch unit takes pB. stretch(pA) enters the mixer as decision 2n.
   * - c5
     - B
     - stretch(pB) enters the mixer as decision 2n+1.
   * - c6, c7
     - A, B
     - Adder tree and squash of decision 2n, whose products start in c5, with decision 2n+1 one cycle behind.
   * - c8
     - A
     - p of decision 2n goes to coder 0.
   * - c9
     - B
     - p of decision 2n+1 goes to coder 1.
   * - c10
     - A
     - Output bytes of coder 0 are valid for one advance cycle.
   * - c11
     - B
     - Output bytes of coder 1 are valid for one advance cycle.

The output unit runs on the free clock and takes a coder's bytes in the clk cycle right after an advance edge (``fired``).

Each macro is clocked through the clock gate of its table, so a held step gives it no edge. It neither repeats a write nor reloads its output. The read on the edge at the end of c0 and the capture of its data at the end of c1 fall in one taken step, so no hold can come between them, and the design never uses a macro output in any other cycle.

Forwarding and row valid flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a base reads its row, only the row of the previous base can still be pending, since that row is written at the end of the next base's c1. The bank and row of the two bases are compared a cycle early, in the next base's c0, so the macro read path carries a single 2:1 mux. A homopolymer run hits the same row on every base and uses this path on every step. The counter update needs only the counters and the base, which the encoder knows, so it never waits for the mixer.

Each macro row has a valid flag in flip-flops beside the macro, 2,048 flags in all. All flags clear in one cycle at a block start and at a core reset, so the tables need no clearing sweep and the macros need no reset.

Mixer loop
~~~~~~~~~~

The mixer takes one decision per advance cycle and is a seven-stage loop. A decision presented in cycle t reads and selects its weight set in t, forms the products and adder tree in t+1 and t+2, squashes in t+3, and its p is valid in t+4. The error is formed in t+4, the update products in t+5, and the update is added to the current weight value and written at the end of t+6. Decision d+7, presented in t+7, sees the update and decisions d+1 to d+6 do not. Because the update is added to the value current at the write, two decisions in flight on one set both count, in decision order.

Blocks in flight
~~~~~~~~~~~~~~~~

Blocks can follow without a gap, so with short blocks several blocks are in the pipeline at once, up to one per step between c0 and c11. No stage compares block numbers. Instead each base carries its block markers and its block's learning rate:

* At a block's first base, every row flag of a table reads as clear for that base and later ones until written in the new block. A write of the old block still pending sets no flag and is never forwarded to the new block.
* The mixer loads the initial weights for the first decision of every block and cancels every update in flight at that load.
* Each base carries LEARN_RATE from its issue to the error stage, so every decision uses the rate of its own block.
* The coders flush after a decision marked last and restart for the next one.
* ``nce_control`` builds a block's trailer word when the block's last base issues and queues it on each TID, one entry per block.

LEARN_RATE and BLOCK_SIZE are copied into core shadow registers when the first base of a block issues, so a register write never changes a block in progress.

Output stage
~~~~~~~~~~~~

``nce_output`` packs each coder's bytes into words, appends the partial word and the queued trailer after a block's flush, and arbitrates between the two TIDs. The port register holds the word on ``m_axis`` and a second entry behind it forms a two-entry skid buffer. ``m_axis_tready`` drives only the skid's load enable, so a word is never lost or sent twice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk``
     - 800 MHz (1.25 ns)
     - chip clock generator
     - every unit except the register block, partly through the pipeline clock gates
   * - ``cfg_clk``
     - 400 MHz (2.5 ns)
     - clk divided by 2 at the chip clock generator, rising edges on alternate rising edges of clk
     - ``nce_regs``

The two clocks come from one source with a fixed phase, so every path between them is timed and no synchronizer stands between them. The SDC declares cfg_clk as generated from clk divided by 2. A transfer from cfg_clk to clk has one clk cycle, and so does a transfer from clk to cfg_clk launched on a clk edge between two cfg_clk edges. The statistics counters are in clk and are read directly by the register block.

cfg_clk leaves the chip's divider behind a flop, so at the block's ports its rising edge lags the coincident clk edge by 0 to 60 ps. Sign-off does not accept a source latency on a generated clock, so the SDC adds the window as clock uncertainty between the two clocks at every corner: 68 ps for hold from clk to cfg_clk (8 ps plus the 60 ps lag) and 100 ps for setup from cfg_clk to clk (40 ps plus the lag). Hold on the crossings is closed against it. Each clock gets its own tree from its own port, and the cfg_clk tree is balanced to the clk tree, so that the mean register arrivals of the two differ by at most 15 ps at SS and at FF on the routed database (section Clock structure).

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration, both active low and asynchronous at the block edge. Each enters through a two-flop synchronizer on its own clock. Inside, every reset is synchronous, because the ASAP7 scan flops have no asynchronous reset. The ready signals of a port are forced low through one gate from its domain's synchronized reset, so no port accepts a transfer in the first cycle of its reset or during it.

A core reset alone clears the core. The input skid, the history, the row flags, the flop tables, the mixer and coder pipelines, the output buffers and the trailer queues are emptied, the statistics return to 0 and the next sequence number is 0. ``s_axis_tready`` and ``m_axis_tvalid`` stay low while the synchronized reset is asserted. A block in progress is dropped and is closed on the port by one abort word per TID, which leaves before any other word. The next block is flagged in its trailer, because the source may have been cut in mid-block too. The register block keeps working, and a read of a statistics register while the synchronized core reset is asserted returns SLVERR.

A configuration reset alone returns the registers to their reset values and holds the AXI4-Lite ready and response valid signals low. ``cfg_rst_n`` is the reset of the AXI4-Lite interface and is shared with the master, so a transfer in flight is abandoned on both sides. The core keeps encoding with its shadows, and a block whose first base issues while the registers are in reset copies the values they hold at that edge.

The minimum lengths are given below. Each reset must stay asserted until every flip-flop that it controls has taken the reset, so its length covers the latency of the reset path and not only the width that the synchronizer passes on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 8 clk cycles
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles

.. list-table::
   :header-rows: 1

   * - ``rst_n`` item
     - clk cycles
   * - sampling of the asynchronous edge, which can miss one clk edge
     - 1
   * - two-flop synchronizer
     - 2
   * - first edge of the synchronized reset, which clears the enable register and, through the gates it holds open, the first level of pipeline state
     - 1
   * - one further gated edge, which loads the registers computed from reset state (the history indexes and ``fired``)
     - 1
   * - one full cfg_clk cycle with the synchronized core reset asserted, so the register block sees it on an edge of its own
     - 2
   * - sum, rounded up to a whole number of cfg_clk cycles
     - 8

.. list-table::
   :header-rows: 1

   * - ``cfg_rst_n`` item
     - cfg_clk cycles
   * - sampling of the asynchronous edge
     - 1
   * - two-flop synchronizer
     - 2
   * - first edge of the synchronized reset, which clears the registers and the slave state (the ready gates act at once)
     - 1
   * - sum
     - 4

The register block has no clock gates, so the configuration reset needs no further edge. Both resets may be asserted together, and each then has the effect it has alone.

Scan
----

Sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, are balanced within ten flip-flops and shift at 100 MHz with ``scan_en`` high. In shift mode the tester drives clk and cfg_clk in phase at 100 MHz, since the chip's clock generator bypasses its divider in test. Every clock gate takes ``scan_en`` on its test enable. A chain that changes clock gets a lockup latch, and no chain ends on the first stage of a synchronizer. The ASAP7 scan flop has only a QN output, so the chains invert. The RTL ties ``scan_out`` low and the flow stitches the chains after synthesis.

Manufacturability rules
-----------------------

The product's yield review adds three rules to the kit. They only tighten it, so its DRC and LVS decks still apply. The flow applies them at build time as placement padding, routing blockages and clock layer constraints. The project's rule check reads the routed database and prints one violation count per rule, and each count must be zero.

1. Padding. One placement site on each side of every flip-flop and of every standard cell with five or more signal pins holds no cell other than filler.
2. Reserved tracks. Every fourth M7 track, counted from the first track of the M7 grid, carries no wire, via or pin of the block anywhere over the die.
3. Clock layers. Every clock net above the leaf level (a net that drives a clock buffer, inverter or clock gate rather than only register and macro clock pins) is routed on M5 to M7, apart from the via stack and a pin-access wire of at most 1 um at each of its pins.

In the block's own database the reserved tracks are routing blockages. The abstract obstructs M7 over the block but leaves the reserved tracks open, because the chip's router must be able to place its nets on them.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.4 times as wide as high, with the core sized for 56% utilization of standard cells and macros over the core. It was derived from the synthesized netlist of the frozen RTL and is fixed in the floorplan script.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - 256x64 macro, one
     - 16.72 x 42 um = 702.2 um2
   * - 256x128 macros, seven
     - 7 x 16.72 x 84 um = 9,831.4 um2
   * - macros
     - 10,533.6 um2
   * - standard cells, frozen netlist with scan flops
     - 8,583.6 um2
   * - core area at 56%
     - 19,117.2 / 0.56 = 34,138 um2
   * - core, whole rows of 0.27 um and sites of 0.054 um
     - 218.484 x 156.060 um (34,096.6 um2, 56.1%)
   * - margin, four rows high and kept at 1.4:1
     - 1.512 um east and west, 1.080 um north and south
   * - die
     - 221.508 x 158.220 um (35,047.0 um2)

The plan assumed 7,000 um2 of cells and a core of 209 x 150 um. The frozen netlist at ``MODELS`` = 5 is 23% larger, so the core grew with it.

Macro row
~~~~~~~~~

The eight macros stand in one row along the north edge as four pairs, from west to east T4 and T8, the two banks of T12, the two of T16 and the two of T20. A macro has its pins on one vertical edge on M4. The left macro of a pair is mirrored (MY) and the right one is R0, so both pin edges face a logic channel between them. The pairs stand back to back with a small halo. Each table's forwarding and update logic is placed in its channel against the pins, and the channels open to the south, so their clock and data arrive without crossing a macro.

The macros take 8 x 16.72 = 133.8 um of the core width. With four channels of 14 um the row needs 133.8 + 56 = 189.8 um, and with 18 um it needs 133.8 + 72 = 205.8 um. The core of 218.5 um leaves room for channels of 18 um and the halos at the pair joints and the core edges. The 256x128 macros are 84 um tall, which leaves 66 um of core height south of the row, and 42 um more under the 256x64 at the west end.

Bands and pins
~~~~~~~~~~~~~~

The input, history, registers and statistics lie in a west band beside their pins. The mixer, which is the densest logic and the most padded, lies in the centre of the south half with the stretch units along its north side, at a lower placement density than the rest. The coders and the output unit lie in an east band beside the ``m_axis`` pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``s_axis_*`` and ``rst_n`` in the upper half of the free edge, ``s_axil_*`` and ``cfg_rst_n`` in the lower half
     - M4
   * - west
     - ``clk``, ``cfg_clk``
     - M6
   * - east
     - ``m_axis_*``
     - M4
   * - south
     - ``scan_*``
     - M5

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps, the M5 straps over the macros joining their M4 supply pins
   * - M7
     - signals only, with every fourth track reserved
   * - M8, M9
     - delivery mesh, power only

Signals are routed on M1 to M7. The grid is built as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M5
     - 0.120 um, a pair every 5.376 um (21 reserved-track periods), each strap on the second M7 track after a reserved one
   * - M6
     - 0.288 um, a pair every 5.4 um
   * - M8
     - 1.6 um, a pair every 10.8 um, centred between the M6 pairs
   * - M9
     - 1.6 um, a pair every 7.2 um, the block's supply pins

M5 reaches M8 through stacked vias of one column and at most eight rows of cuts at a 0.08 um pitch. The M6 pad of such a stack is then 0.614 um tall, within the kit's 0.64 um limit on the height of an M6 shape, and the stacks stand on M7 tracks that are not reserved, so no supply shape touches a reserved track.

Static IR drop is analyzed at the typical corner with 3.5 mW for each 256x128 macro and 2 mW for the 256x64, and must stay within 3% per rail. The sign-off analysis adds these figures to the power of the macros on the workload, so it runs at about 5.8 and 4.3 mW a macro, above the required load. The block is fed from an assumed bump array of 50 um per rail (VDD bumps at 25 + 50i um in x and y, VSS bumps shifted by half a pitch), each bump a 16 um pad over the M9 straps. The analysis takes one source point every 2 um along each M9 strap of the bump's net under its pad (``scripts/power_sources.tcl`` writes them into the sign-off configuration). The integration notes state the bump assumption.

Clock structure
~~~~~~~~~~~~~~~

The clocks enter on the west edge, each on an M6 pin, so that the net from the port to its first buffer can stay on M5 to M7. clk is placed nearest the middle of the die's height and cfg_clk nearest the middle of its band, each on an M6 track that runs clear of the grid's M6 straps and via-stack pads for the first 12 um into the core. Their trunks run on M5 to M7 and reach the table channels from the south. The macro clock pins hang on the register tree behind their table's clock gate rather than on a separate macro tree. The clock trunks compete with the reserved M7 tracks for the upper layers over the macro field.

The tree builder balances the tree without dummy loads, because a dummy load is legalized right beside the buffer that drives its net, and the clock route then joins the two pins on M2 over more than the clock-layer rule's 1 um (run r15). After the tree is built, a register whose leaf buffer stands more than 40 um away is moved to the nearest leaf net below the same root clock net with the same polarity. In run r15 the tree builder had hung one register on a leaf buffer 109 um away, which broke the clock slew limit at its pin, and every other register stood within 37 um of its leaf buffer.

The global router keeps a clock net on M5 to M7 only if it drives no register, so before detailed routing the route guides of every clock net above the leaf level are moved off M2 to M4 (runs on M2 and M4 to M6, runs on M3 to M5), leaving a via stack at each pin. M6 is the only horizontal layer among M5 to M7, and the M6 strap pairs and the M6 pads of the M5-to-M8 stacks each fill a whole gcell row, so every moved run is widened by two gcells to each side across its direction, on M5 and M6.

The detailed router treats guides as a cost and not as a bound, so guides alone leave clock wires on M2 to M4. The clock nets above the leaf level are therefore routed first, right after global routing, in a detailed route of their own ahead of every other net. During that route M2 to M4 are obstructed over the whole die except for a window around each pin of these nets, which is the pin's box widened by 0.36 um. Where two pins of one net lie so close that their windows would touch, the windows are cut apart midway between the pins. Where two pins of one net stand 0.9 to 2.5 um apart, a strip 0.05 um wide on M2 to M4 crosses the gap between them midway, so that the router cannot join them below M5 through another pin's window. Every other net's guides are set aside meanwhile. Afterwards the obstructions are removed and the guides restored, and the flow's detailed route then routes the other nets around the clock wires. While the flow's detailed route runs, the wires of the clock nets above the leaf level are detached from their nets and stand as obstructions of their own shapes, so that the router routes every other net around them and never takes them up. Afterwards the obstructions are removed and the wires attached again. When the ECO changes the cfg_clk delay chain, it routes the chain's nets again on moved guides alongside every other net's wires, without the obstructions over the die but with a strip 0.05 um wide on M2 to M4 across the gap between any two pins of a chain net that stand 0.3 to 2.5 um apart, which is removed once the route ends, and extracts the result before its hold repair. Where one of the ECO's detailed routes ends with markers, each signal net in a marker that has at most 16 pins is routed again on its guides, or the one with the fewest pins where all of a marker's signal nets have more, while the clock nets in them keep their wires, since a clock net routed again on its guides can take M2 to M4. Large nets keep their wires because their new wires, spread over a crowded region, can make shorts of their own, as two nets of table T12 with 69 and 65 loads did in run r16. Each such route has two rounds, each of which ends after the router's iterations 0 and 1. The router's later iterations, which route around the markers, take up every net in a marker's region, clock nets among them, so they are not run; run r13 ran 64 in the second round and left 2 clock-layer wires. The hold stage's route is the ECO's last. It runs in a process of its own, which reads the database that the hold repair writes after its incremental global route, and markers left after its second round are counted once more by a third round that destroys no wire and runs the router's iteration 0 over the written wires; its count is the ECO's marker count. In runs r12 and r13 the second round's report kept an M2 short that the written wires do not have, and a pass of that kind over r13's final database counted 0 markers (trial T15), while on a copy with one wire laid over another net's via it counted that short (trial T15b). Within the hold stage of runs r14 and r17, however, the third round counted the same markers as the second (2 and 3), so it has not brought the count to zero. The hold repair then leaves every clock net's wires as they are, so that the clock arrivals that it repairs against are those of the final database.

The cfg_clk tree is balanced to the clk tree in two steps. After the tree is built, a chain of BUFx4 cells at the cfg_clk port brings its mean register arrival to that of clk at SS on placement parasitics. On the routed and extracted database the chain's via stacks add delay that placement parasitics do not show, so the ECO measures both trees at SS and at FF, one corner a session, and removes or adds chain stages until the mean register arrivals of the two clocks differ by at most 15 ps at both corners.

Budgets
-------

Timing
~~~~~~

Macro figures rest on the kit's typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corner
     - FF, with 8 ps uncertainty
   * - clk period less setup uncertainty
     - 1.25 - 0.04 = 1.21 ns
   * - on-chip variation
     - 5%, so a register-to-register path holds about 1.21 / 1.05 = 1.15 ns of SS delay
   * - macro derate
     - 10% on macro arcs, because their view is typical only
   * - macro clock to output
     - 218 ps in the typical view, designed for 330 ps at SS (the kit's SS to TT ratio of about 1.5), 363 ps with the derate (estimate)
   * - macro setup and hold
     - 50 ps each (estimate)
   * - macro read path in c1
     - 1.21 - 0.363 = 0.85 ns for the forwarding mux, wires and the row register's setup (estimate)
   * - mixer loop
     - seven advance cycles for the dot product, squash, error and update
   * - coder range update
     - two cycles per decision
   * - clock skew
     - at most 80 ps in each clock
   * - cfg_clk lag at the ports
     - 0 to 60 ps, so a path from cfg_clk to clk has 1.15 ns and a path from clk to cfg_clk needs 68 ps of hold

Ports
~~~~~

The figures below are before the clock tree's insertion delay, which helps the inputs and is charged to the outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside the block
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - 0.5 ns input
     - 0.71 ns straight into the skid registers
   * - ``s_axis_tready``
     - 0.5 ns output
     - 0.71 ns from a register through the reset gate
   * - ``m_axis_*`` outputs
     - 0.55 ns output
     - 0.66 ns from the port registers
   * - ``m_axis_tready``
     - 0.55 ns input
     - 0.66 ns to the skid's load enable
   * - ``s_axil_*`` inputs
     - 1.0 ns of 2.5 ns
     - 1.46 ns
   * - ``s_axil_*`` outputs
     - 1.1 ns of 2.5 ns
     - 1.36 ns

Throughput
~~~~~~~~~~

The engine takes one base every two clk cycles, sustained across block boundaries, which is 400 Mbase/s at 800 MHz. The workload run of the testbench keeps the input valid and the output ready over several blocks and prints ``FIGURE cycles_per_kbase N``, the clk cycles from the first to the last base issued into the core per 1,000 bases. The figure must be at most 2000. The run also asserts that consecutive bases issue exactly two cycles apart across block boundaries, since a figure averaged over long blocks cannot show a few lost steps.

Shortest block at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block adds at least four words to the port, a word with the flush bytes and a trailer on each TID, and then its data words. The port moves one word per cycle, and a block of n bases takes 2n cycles of the core, so its words must fit in 2n cycles. A coder emits at most four data bytes per decision, so each TID carries at most 4n data bytes, which is ceil(n/2) words. Counting the flush as a word of its own, a block carries at most 2 ceil(n/2) + 4 words.

.. list-table::
   :header-rows: 1

   * - Bases n
     - Words at most
     - Cycles (2n)
   * - 1
     - 6
     - 2
   * - 2
     - 6
     - 4
   * - 3
     - 8
     - 6
   * - 4
     - 8
     - 8
   * - 5
     - 10
     - 10

The shortest block that keeps the rate is four bases. When the flush bytes share the last data word, a block of three bases also fits at the worst case, with no spare cycle. Blocks of four or more bases keep one base every two cycles while ``m_axis_tready`` stays high, provided each output buffer holds the room that the step condition reserves beside the words that wait for the port. Shorter blocks are coded correctly, and the core may hold steps while the port catches up.

Size and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated the engine at about 50,000 placed standard cells without fill, tap and decap cells. Trial synthesis corrected the estimate: ``MODELS`` = 6 gave 79,048 synthesized cells, and ``MODELS`` = 5, the smallest accepted value, gives about 69,500 routed cells, so the planned size is about 70,000 cells at ``MODELS`` = 5. No logic is added or removed for the count. The table gives the routed cells of each unit in run r05, with clock-tree, hold and repair buffers at the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Mixer
     - 16,921
   * - Output unit
     - 12,796
   * - Tables T12, T16 and T20 (two banks each)
     - 5,355, 5,333 and 5,456
   * - Table T8
     - 3,882
   * - Table T4
     - 2,437
   * - Coders 0 and 1
     - 3,277 and 3,217
   * - Stretch units (five)
     - 2,955
   * - Statistics, registers, control, input and history
     - 1,377, 1,081, 909, 629 and 409
   * - Top level (clock tree, hold and repair buffers, synchronizers, clock gates)
     - 3,482
   * - Total
     - 69,516

SLVT cells must be at most 28% of the cells, and LVT is unrestricted.

RTL freeze
----------

The RTL was frozen at ``MODELS`` = 5 with the sources of commit 00395b4. The outline above was derived from its synthesized netlist and is fixed in the floorplan script, and line and branch coverage run in continuous integration. Two fixes were made after the freeze, each in the RTL rather than as an ECO, because the design was then rebuilt from synthesis with the outline unchanged:

* Commit d76ef24, rebuilt in run r06. The sweeps of the resets run found BVALID and RVALID high in the first cycle of a configuration reset, against Fibrolite-NCE Interface, section Resets, so the two valids now leave their registers through the reset gate that the readies have. The change adds two gates.
* The start rule of section Base steps and the advance enable, rebuilt from synthesis and signed off as release 1.2 (run r17). A block ended by BLOCK_SIZE inside a beat and followed by one to four bases of the next block, with no further input, did not drain, against Fibrolite-NCE Interface, section Requests that meet. The input unit now tells the control whether the bases it holds carry a drain out, and the control lets the next block start only then. The change adds a few gates.

A later change to the design is made as an ECO on the signed-off database, with the RTL and scripts kept as they are, unless the design is rebuilt from synthesis.

Release 1.0 is the design of commit 553ba82 as run r08 built and judged it, with the sources frozen above and the flow and ECO of that commit. ``signoff run signoff/nce.toml`` gave SIGNOFF PASS on run r08, and the release bars passed. One requirement is not met in it: 21 wires of clock nets above the leaf level lie on M2 to M4 (section Clock structure), a miss that is listed with the release.

Release 1.1 is the design of commit 97e7bd6 as run r12 built and judged it, from one ``make signoff`` of a clean checkout: the same frozen sources, with the clock nets above the leaf level routed first and held through the flow's route, and the ECO's chain route and marker repair of that commit. ``signoff run signoff/nce.toml`` gave SIGNOFF PASS on run r12, the release bars passed, and the rule check counts 0 padding, 0 reserved-track and 0 clock-layer violations on its final database.

Release 1.2 is the design of commit d6a930c as run r17 built and judged it, from one ``make signoff`` of a clean checkout: the frozen sources with the start rule above, the clock tree built without dummy loads and with registers far from their leaf buffer moved, and the ECO's hold stage routed in a process of its own. ``signoff run signoff/nce.toml`` gave SIGNOFF PASS on run r17, the release bars passed, and the rule check counts 0 padding, 0 reserved-track and 0 clock-layer violations on its final database.

Quiraing-ECU design review
==========================

The architecture was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, budgets across boundaries and corners, clocking and power, and the design's own hazards. Every finding below was shown with a failing case, and the fix is part of the specification or the interface specification. A second review added the cases S1 to S5. The clock tree rooted by the data flow (specification, Clock tree) was checked the same way against the ninth layout and its own trials, which gave the cases C1 to C4.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With bank ``2*(y mod 2) + (x mod 4)``, cells (2, 0) and (0, 1) both fell on bank 2, address 0, and banks 6 and 7 were never used.
     - serious
     - Bank ``4*(y mod 2) + (x mod 4)``, so every cell of the band has its own bank and address.
     - model-check (every cell maps to a distinct bank and address), collisions run (blocks landing on (2, 0) and (0, 1))
   * - 2
     - At a height of one block row, cell row 0 waited for block row 8, which never comes, so the filler, the compensator and done hung. At full height the last nine cell rows hung the same way.
     - serious
     - Cell row r is final when block row ``min(r+8, H-1)`` is done and its neighbourhood when ``min(r+9, H-1)`` is done. Rows -1 and H read as empty.
     - heights run (1, 2, 9 and 10 block rows), workload run
   * - 3
     - After power-up, a scan shift or a core reset in mid-frame, the banks held words that looked valid with any weight, and they beat real vectors in the next frame.
     - serious
     - After every core reset the projector writes the empty word to every band address, and no start is accepted before it has finished. Cache tags are invalidated at every start.
     - core_reset run (reset in mid-frame, then a full frame against the model), reset_min run, and every run on the netlists from random start states
   * - 4
     - A fill beat written into both single-port cache SRAMs at once took a read cycle. Each block brings at least 1.5 new beats into each cache, so the strip ran at 9.5 to 11 cycles per block.
     - serious
     - Beat buffer whose two words are written separately into cycles that leave their SRAM idle. The last luma and chroma rows are skipped at a zero vertical fraction. The target is the sustained block rate, with the frame's cycles beside it.
     - model-replay before the cache RTL, workload run (``FIGURE cycles_per_block``) on both revisions
   * - 5
     - At block (0, 0) with a zero vector, luma row 0 and chroma row 0 (or luma rows 0 and 4) fell in one set. A line that a queued block needs is never replaced, so the first block deadlocked.
     - serious
     - The plane is a set index bit, and the sets are indexed by line column and row so that one block's lines never share a set.
     - model-replay (own sets checked over every vertical vector and the listed horizontal ones), the RTL assertion in every testbench run, collisions run (zero vector at block (0, 0))
   * - 6
     - When the windows entered a new line column each cache needed 8 new lines, 64 beats for both, arriving about 100 cycles after the first request. A lookahead sized to the read latency alone lost about 4 cycles per block.
     - serious
     - The lookahead queue holds at least 16 blocks, which covers the latency and that burst.
     - model-replay, workload run
   * - 7
     - Four banks (879 um) and a rotated cache (785 um) on each side edge left 166 um of the 1,830 um height for two 80 um channels and the west pins. The rotated caches also turned their Metal4 supply pins parallel to the Metal5 straps.
     - serious
     - Caches unrotated as facing pairs in the south corners (785 x 463 um), bank columns above them, about 300 um of the west edge free of macros, channels of 80 um.
     - floorplan check in CI (pin sides, macro orientation, channel widths). Global route overflowed at the cache pairs until each pair stood 40 um off the side edge with a 120 um channel, and has had no overflow since (runs, Global route at the cache pairs, and every later routed run). The facing pairs' channels open only at their ends, so nets and clock nets from a channel to the space above a pair run round the macro. That made the worst paths, slews and clock latencies of the second run. Keeping the cache logic off that space overflowed global route in hold repair, and the clock cells of channel registers are now moved into the channel. In the fifth run 113 slew misses at the slow corner remained on such nets. From commit 6508fff the routed repair buffers every net over 2.0 ns of routed slew at its driver, and the sign-off of the sixth layout found no slew, capacitance or fanout miss. On the seventh layout four SRAM address pins were over after the repair's second pass, which routes every net again, so the repair now takes a further pass while a slew or capacitance pin is over, and a channel register on a leaf outside its channel moves to a sibling leaf inside it (runs, Closure trials; Clock tree latency by stage; Third routed layout; Fifth routed layout; Sixth routed layout; Seventh routed layout).
   * - 8
     - DIN needs up to 1.1 ns of hold at the slow corner, which a macro clock 0.3 to 0.5 ns early does not cover. About 800 pins need delay cells, half of them in the bank channels.
     - serious
     - The 1.1 ns is stated, byte masks are tied high, and the delay cells are counted in the cell estimate and the channel area.
     - hold at the slow and fast corners in the routed runs, with the count of hold cells: met at sign-off in all nine runs (+0.045 ns on the ninth), with 1,446 hold buffers in the third (1,006 after the tree, 144 at global route, 296 after routing), against the 800 planned (runs, Third routed layout; Fifth routed layout; Sixth routed layout).
   * - 9
     - At a stride of 720 bytes, the 64-byte line at row 5, column 7 (bytes 4,048 to 4,111) crossed a 4 KB boundary.
     - minor
     - Bases and STRIDE must be multiples of 64 bytes. Any other set clears CONFIG_VALID, and its start is refused.
     - registers run (a bad stride, then the flag and a refused start), AXI protocol check in every run
   * - 10
     - At LANES = 3 a block's 24 samples fill exactly 8 cycles, so any lane bubble costs throughput, and the unit estimates added to about 30,000 cells.
     - minor
     - LANES starts at 4 and is set within 3 to 5 after the first synthesis, nearest 33,000 cells. The estimate includes the hold cells.
     - the first synthesis's cell count per unit (Quiraing-ECU specification, Sizes): LANES = 4, because LANES = 3 misses the block rate
   * - 11
     - Built from new cells, the ECO needs about 30 cells a bank, 240 in all, against the 200 allowed.
     - minor
     - At least 40 tied-off spare gates in each bank channel, placed after global placement, free rows in the channels, and 1.0 ns of loop slack kept in the base.
     - the ECO run's cells_added, cells_resized and cells_moved. The first trial on the second routed layout rewired 134 spares and added 170 cells and 70 antenna diodes (240), and left the loop at -1.325 ns after extraction, the third trial used 176 cells with the loop at +0.405 ns, and the whole `make signoff` of commit b54f392 changed 182 cells (113 spares rewired) with the loop at +0.169 ns after extraction (runs, ECO trials; Fifth routed layout). On the sixth layout (commit 6508fff) the change first left the loop at -0.015 ns after extraction, from +1.985 ns in the base, because it takes 2.0 to 2.2 ns of the loop. The ECO stage now resizes up to five weak base cells on loop paths under 1.0 ns, and took 186 cells with the loop at +0.650 ns. On the seventh layout (make run at commit 9ccde83) it needed no resize and took 173 cells by sign-off's count (182 with antenna diodes), with the loop at +0.502 ns from +2.978 ns in the base. On the eighth layout (make run at commit 1d8dc7b) it again needed no resize and took 173 cells by its own count before antenna diodes (182 with them), with the loop at +0.416 ns from +2.935 ns in the base. On the ninth layout (make run at commit f2db151) it took 173 cells (177 with antenna diodes), with the loop at +0.480 ns from +2.896 ns in the base (runs, Sixth routed layout; Seventh routed layout; Eighth routed layout; Ninth routed layout).
   * - S1
     - Vector bursts of 128 bytes crossed 4 KB boundaries at bases that are multiples of 64 only. From VEC_BASE 0x10000040 the burst at 0x10000FC0 runs to 0x1000103F.
     - serious
     - Vector bursts of 8 beats (64 bytes) that start on 64-byte boundaries.
     - stalls run with seed 1 (VEC_BASE 0x10000040), AXI 4 KB check in every run
   * - S2
     - A core reset in mid-frame left AXI transfers outstanding at the fabric. Their late responses were taken as part of the next frame.
     - serious
     - rst_core_n also resets the fabric side of the three ports, which discards their outstanding transfers (Quiraing-ECU integration notes, Resets). The testbench's fabric models discard theirs on rst_core_n.
     - core_reset run
   * - S3
     - A start could take the configuration while it was being rewritten, or after a fabric reset had cleared it, and run a frame with a half-updated or lost set.
     - serious
     - A COMMIT write copies the programmed set into a committed set, and every start fetches the committed set by handshake. A start with no commit since the last fabric reset is refused.
     - registers run, fabric_reset run
   * - S4
     - A start that was ignored (during band clearing) or refused produced no done, and the decoder waited for one that never came.
     - serious
     - start is a level held until done, and done is held until start falls. A start that waits during band clearing is accepted afterwards. A refused start ends with done and REFUSED.
     - start_busy run, registers run
   * - S5
     - The projector's loop and the hole filler's reads and clears both needed the band's ports, with no rule for which one had them in a given cycle.
     - serious
     - Band slots in the loop's cycle table. One grant gives the filler port B at edge 0 and port A at edge 2, and the projector leaves that slot empty.
     - the projector's loop test, workload run, collisions run
   * - C1
     - With one root at the core centre, 1.3 mm north of the port, the clock of the cache store registers in the south corners ran north to the root and 4.1 to 5.8 mm back south through eight levels of the tool's binary tree: 3.066 ns of network latency on the ninth layout (128 pins over 3.0 ns).
     - serious
     - Unit gates at the centre of their registers, each fed from the port by its own trunk, gate copies for each region of at most 1,600 um, and trees of seven loads to a buffer below the gates.
     - clock tree check at the tree stage (2.635 ns, runs, Clock tree from the data flow), on trial r3's routed layout and in the release run
   * - C2
     - A projector gate copy whose registers' centre lay on a bank macro was put in the 20 um gap between two bank pairs, where it could not be legalized, and was moved 240 um.
     - minor
     - The edge of a macro's clearance counts as taken when a free point is sought, and a cell that serves more than one macro channel stands outside them.
     - the tree stage's trials (runs, Clock tree from the data flow)
   * - C3
     - One SRAM trunk for a whole bank column ended in a buffer that drove clock pins 540 um apart at 0.43 ns of slew, and the banks led their capture registers by 0.04 to 0.17 ns against the 0.3 to 0.5 ns that DOUT capture and DIN hold count on.
     - serious
     - One trunk for the macros whose clock pins face one channel.
     - the tree stage's report of each SRAM's lead (0.31 to 0.41 ns for the banks)
   * - C4
     - On long tree nets the antenna repair added a diode as a ninth pin to three buffers that drove eight loads, over the kit's fanout limit of 8 (trial r1).
     - minor
     - The project's trees give a buffer at most seven loads.
     - clock tree check on trial r3's routed layout and in the release run

The covering runs are the testbench runs, the model's checks (make model-check), the cache replay (make model-replay), the floorplan check in CI and the flow runs named above. All of them pass on the current design except the items marked as not run, which need the clock tree, routing or the ECO.

Points settled by the specification
-----------------------------------

The review also named four points that the specification had to settle.

=============================================== ========================================================================== ================
point                                           settled in                                                                 covered by
=============================================== ========================================================================== ================
AXI error responses                             Quiraing-ECU interface specification, Errors                               errors run
start while a frame runs or the band is cleared Quiraing-ECU interface specification, Decoder handshake                    start_busy run
AXI transfers outstanding at a core reset alone Quiraing-ECU interface specification, Clocks and resets (Core reset alone) core_reset run
register writes during a frame                  Quiraing-ECU interface specification, Configuration transfer               registers run
=============================================== ========================================================================== ================

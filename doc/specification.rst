Quiraing-ECU specification
==========================

Quiraing-ECU conceals a lost frame of a 720x576 4:2:0 decoder. When the decoder declares a frame lost, the block rebuilds it from the motion field of the previous frame and from the two pictures decoded before it. The block is one flat IHP SG13G2 design with a 115 MHz core clock and a 100 MHz register clock.

This document fixes the function bit for bit, the units and their interfaces, the memories, the clocks and the floorplan. The ports and registers are specified in the interface specification (Quiraing-ECU interface specification).

Frame function
--------------

Geometry
~~~~~~~~

A picture is 720 pixels wide and ``4 * HEIGHT`` lines tall, where HEIGHT is the register value in block rows (1 to 144). A block is 4x4 luma pixels, so a block row holds 180 blocks and a frame holds ``180 * HEIGHT`` blocks, 25,920 at full height. Block (bx, by) covers luma pixels ``4*bx .. 4*bx+3`` and lines ``4*by .. 4*by+3``, and its chroma is the 2x2 Cb and 2x2 Cr samples at chroma column ``2*bx .. 2*bx+1`` and chroma line ``2*by .. 2*by+1``.

Pictures are NV12. The luma sample (x, y) is the byte at ``Y_BASE + y * STRIDE + x``. The chroma plane has ``2 * HEIGHT`` lines of 360 pairs, and the pair (cx, cy) is the bytes at ``C_BASE + cy * STRIDE + 2*cx`` (Cb) and ``+ 1`` (Cr). All three pictures (previous, before, output) share STRIDE.

Motion vectors
~~~~~~~~~~~~~~

The motion field of the previous frame holds one 32-bit word for each block in raster order at ``VEC_BASE + 4 * (180*by + bx)``. Bits 15:0 are the horizontal component and bits 31:16 the vertical one, both signed, in quarter pixels. A vector v states that the content of the block moves by v from one frame to the next. The lost frame therefore shows the block at its position plus v, the previous picture holds it at minus v from there, and the picture before at minus 2v.

Before use, every vector is limited:

* the vertical component is clipped to the range -128 to 128 (32 lines),
* the horizontal component is clamped to the 13-bit range -4096 to 4095. A horizontal motion of 1,024 pixels or more moves the whole block off the picture either way, so the clamp changes no output.

Projection
~~~~~~~~~~

Blocks are projected in raster order, one vector at a time. For block (bx, by) with the limited vector (vx, vy), the target position in quarter pixels is ``X = 16*bx + vx`` and ``Y = 16*by + vy``. The target covers the cells of a 4x4-pixel grid that starts at cell ``(X >> 4, Y >> 4)`` (arithmetic shift), with the fractions ``fx = X & 15`` and ``fy = Y & 15``. The four candidate cells and their weights are:

======================== =========================
cell                     weight
======================== =========================
(cx0, cy0)               (16 - fx) * (16 - fy)
(cx0 + 1, cy0)           fx * (16 - fy)
(cx0, cy0 + 1)           (16 - fx) * fy
(cx0 + 1, cy0 + 1)       fx * fy
======================== =========================

The weights add up to 256. A candidate with weight 0, or a cell outside columns 0 to 179 or rows 0 to HEIGHT-1, is dropped. Each remaining cell is compared with the entry that the cell holds after all earlier blocks. The new vector wins when the cell holds no valid entry or when the new weight is greater than the stored weight, and a lighter new vector never wins. The winner's vector and weight are stored with the valid flag.

The block is built in two revisions, which differ only where the new weight equals the stored weight. In the base revision the stored entry then stays, so the earlier block in raster order keeps the cell. The ECO revision (ECO provision) adds one rule: on equal weights, a new vector that is not zero replaces a stored vector that is zero. A vector is zero when both limited components are zero. The outcomes of a tie are:

================ ================ ========== ==========
stored vector    new vector       base       ECO
================ ================ ========== ==========
zero             not zero         stored     new
not zero         zero             stored     stored
not zero         not zero         stored     stored
zero             zero             stored     stored
================ ================ ========== ==========

A zero vector covers only its own block's cell, with weight 256. A stored zero vector can therefore only be tied by a vector whose components are both multiples of 16, and two zero vectors never meet on one cell in a frame. The last row is the loop's behaviour and is not seen at the ports, since either outcome leaves the same entry.

The outcome does not depend on how closely the two blocks follow each other. When the earlier write to the cell was made one or two cycles before, the loop takes the stored entry from that write's register ``wr_q`` (The collision loop), and the tie is decided as in the table in both revisions.

Hole filling
~~~~~~~~~~~~

After projection, every cell of the lost frame gets a vector:

* a valid cell keeps its projected vector,
* an empty cell takes the component-wise median of the valid projected vectors among its eight neighbours. Neighbours outside the picture, empty neighbours and filled values are not used.

For n valid neighbours, each component is sorted in ascending order and the element at index ``(n - 1) >> 1`` (counting from 0) is taken. For an odd count this is the median, and for an even count the lower of the two middle values. With no valid neighbour the cell takes the zero vector, so the block is predicted from the co-located pixels.

Compensation
~~~~~~~~~~~~

Each block of the lost frame is predicted from the previous picture at minus its vector and from the picture before at minus twice its vector. For luma pixel (x, y) and vector (vx, vy):

* the previous picture is sampled at ``qx = 4*x - vx``, ``qy = 4*y - vy`` (quarter pixels),
* the picture before is sampled at ``qx = 4*x - 2*vx``, ``qy = 4*y - 2*vy``.

For chroma sample (cx, cy), of either Cb or Cr, the positions are in eighth pixels: ``qx = 8*cx - vx`` and ``qy = 8*cy - vy`` for the previous picture, and ``8*cx - 2*vx`` and ``8*cy - 2*vy`` for the picture before.

A sample at (qx, qy) with the scale s (4 for luma, 8 for chroma) is bilinear:

* ``ix = qx >> log2(s)`` and ``fx = qx & (s - 1)``, and likewise iy and fy,
* A, B, C and D are the samples at (ix, iy), (ix+1, iy), (ix, iy+1) and (ix+1, iy+1), each coordinate clamped to the plane (columns 0 to 719 or 0 to 359, lines 0 to ``4*HEIGHT - 1`` or ``2*HEIGHT - 1``),
* ``P = ((s-fx)*(s-fy)*A + fx*(s-fy)*B + (s-fx)*fy*C + fx*fy*D + s*s/2) >> (2*log2(s))``.

The output sample is ``(P_previous + P_before + 1) >> 1``.

Frame sequence
~~~~~~~~~~~~~~

#. The decoder raises start. The block fetches the committed configuration, checks it and starts the frame, or refuses it.
#. The vector reader reads the motion field, the projector projects it into the band, the hole filler fills and releases each cell row once it is final, and the compensator predicts the blocks in raster order. The pixel writer writes them.
#. When the last write response has arrived, the block raises done and updates its status.

Units
-----

===================== ====================================================== ============================
unit                  function                                               memories
===================== ====================================================== ============================
quiraing_ecu          top level, wiring, unit clock gates
frame_ctrl            start and done, configuration fetch and check, status
vec_reader            vector port master, vector FIFO
projector             target and weights, band clearing, one loop per bank   8 band banks, 2P 512x32
hole_filler           band row scan, 3x3 median, band row clearing            2 line buffers, 2P 256x32
compensator           tag lookup and fills, read schedule, LANES lanes        4 cache SRAMs, 1P 512x64
ref_port              reference port master shared by both caches
pix_writer            16x4 tile gathering, pixel write port master
ahb_regs              AHB-Lite slave and register file on clk_fabric
crossings             configuration and status handshakes between clocks
sram_2p_512x32        band bank wrapper
sram_2p_256x32        line buffer wrapper
sram_1p_512x64        cache SRAM wrapper
clock_gate            integrated clock gate wrapper (sg13g2_slgcp_1)
sync_cell             two-stage synchronizer
reset_sync            reset synchronizer with scan bypass
===================== ====================================================== ============================

All units run on clk_core except ahb_regs and the fabric half of crossings. The vector reader, projector, hole filler, compensator, reference port and pixel writer each run on a gated branch of clk_core, enabled by frame_ctrl from one cycle before frame_start until done. The projector's branch also runs while the band is being cleared.

Every port of the block is registered at the boundary. No input reaches an output through logic alone, and every input channel with a ready signal has a skid buffer, so that its ready output comes from a register.

Unit interfaces
~~~~~~~~~~~~~~~

Every stream below is a valid/ready pair unless stated otherwise. A transfer happens in a cycle in which both are high. frame_start is a one-cycle pulse, and the frame configuration (bases in 64-byte units, STRIDE in 64-byte units, HEIGHT) is stable from one cycle before it until done.

vec_reader to projector
  ``vec_word[31:0]`` carries one motion-field word per transfer, in raster order.

projector to hole_filler
  ``rows_done`` counts the block rows whose band writes have all completed, from 0 at frame_start.

hole_filler to projector
  ``rows_read`` counts the cell rows that the filler has read and cleared, from 0 at frame_start. The projector starts block row b only when ``b <= rows_read + 13``, because block row b writes cell rows up to b+8, and that row shares its band slot with row b-14.

band slots
  The filler asks for a band slot with ``slot_req``, ``slot_half`` (the cell row's parity) and ``slot_addr`` (the bank address). ``slot_gnt`` is high in the cycle in which the projector takes the request. The projector then leaves its own vector out of that pipeline slot, reads the four banks of the half at the end of that cycle (edge 0), returns their words in the second cycle after the grant with ``slot_rvalid`` (``slot_rdata`` bits 32k+31 to 32k hold bank ``4*slot_half + k``, the cell with ``x mod 4 = k``), and writes the empty word to the same address at edge 2. The filler holds a request until it is granted.

hole_filler to compensator
  ``fv_vx[12:0]`` and ``fv_vy[8:0]`` carry the final vector of each block, in raster order.

compensator to ref_port
  ``fill_req_line`` carries the 64-byte line address (bits 31:6 of the byte address) for cache 0 (previous picture, bits 25:0) and cache 1 (picture before, bits 51:26), each with its own valid/ready pair. ref_port returns each line as four 128-bit beats on ``fill_beat_data`` with ``fill_beat_id``, in request order for each cache. A beat transfers when ``fill_beat_valid`` and ``fill_beat_ready[fill_beat_id]`` are both high. ``fill_beat_ready`` comes from registers.

compensator to pix_writer
  Each block is sent as ``ceil(24 / LANES)`` beats with ``px_valid``, and ``px_first`` marks the first beat of a block. There is no ready signal. Beat k carries samples ``LANES*k`` to ``LANES*k + LANES - 1`` in ``px_data``, sample i in bits ``8*i+7 .. 8*i`` of the beat. Samples 0 to 15 are luma in raster order (index ``4*row + column``), 16 to 19 are Cb and 20 to 23 are Cr, each in raster order of the 2x2 square. The compensator holds a count of free block slots in the writer, starting at WRITER_BLOCKS (8) at frame_start. It takes one when it starts reading a block, and ``px_credit`` (a one-cycle pulse) returns one.

status to frame_ctrl
  ``first_block`` pulses when the compensator accepts the first vector of a frame. ``frame_written`` is high from the last write response of the frame until the next frame_start. ``read_error`` and ``write_error`` stay high from an error response until the next frame_start.

The band
--------

The band holds 22 cell rows of 180 cells in eight banks. Cell (x, y) lives in bank ``4*(y mod 2) + (x mod 4)`` at address ``((y mod 22) div 2) * 45 + (x div 4)``. Addresses 495 to 511 are not used. The four cells that one vector covers always lie in four different banks.

============ ======== =================================
bits         field    meaning
============ ======== =================================
31:23        vy       limited vertical component
22:14        weight   overlap weight, 1 to 256
13           valid    the cell holds a projected vector
12:0         vx       limited horizontal component
============ ======== =================================

The empty word is all zeros. After every core reset the projector writes it to all 495 addresses of every bank (495 cycles, banks in parallel), and frame_ctrl accepts no start until this has finished. During a frame the hole filler clears each band row once it has read it, so the band is empty again at the end of every frame.

The collision loop
~~~~~~~~~~~~~~~~~~

Each bank has one read-modify-write loop. For a vector k, counting clock edges from its read:

* edge 0: port B of each covered bank samples the cell address.
* edge 1: ``rd_q`` samples the bank's read data. If port A writes the same address at edge 0, ``rd_q`` takes ``wr_q`` instead, because the macro does not handle a read during a write.
* between edges 1 and 2: the loop. The stored entry is ``wr_q`` if the loop of the previous cycle had the same cell, and ``rd_q`` otherwise. The new entry wins as stated under Projection. Port A's WEN is the win signal, and its data and address come from registers.
* edge 2: port A writes, and ``wr_q`` takes the cell's new value (the new entry if it won, the stored one if not).

The candidate entry, its address and the bypass selects are registered beside each bank one cycle ahead of the loop. The fan-out of one vector to four of eight banks is therefore a stage before the loop and not part of it.

The first projector RTL that passes the testbench is frozen as the loop's reference (tests/cases/projector_reference). Any later change of the projector must keep every output and every SRAM pin unchanged in every cycle, and is proved equivalent to that reference (make loop-equivalence).

Compensator and caches
----------------------

Each reference picture has an 8 KiB direct-mapped cache of 128 lines. A line is 64 bytes of one picture line at a 64-byte-aligned address, filled by one 4-beat burst. Its even 8-byte words are held in one 512x64 SRAM and its odd words in the other. One cycle reads one window row: a 5-byte luma row or a 6-byte chroma row (three CbCr pairs) spans at most two adjacent words, which lie in different SRAMs. A block needs 5 luma rows and 3 chroma rows from each picture, read in both caches in parallel in 8 cycles. With a vertical fraction of zero, the last luma row and the last chroma row are not read.

Fill beats wait in a beat buffer, and each of their two words is written into its SRAM in a cycle in which the read schedule leaves that SRAM idle. The lookahead queue holds at least 16 blocks ahead of the read schedule, and issues a block's fills at lookup. A line that a queued block still needs is never replaced, and a block's own lines never share a set. The read schedule starts a block only when all its lines are present and a writer slot is free, so the lanes never stall. Tags are invalidated at every frame_start.

The set mapping, the lookahead depth and the fill schedule were fixed by the cache replay (make model-replay), which replays the strip workload's access stream against the fabric latency below. Its run record (runs, Cache replay of the strip workload) gives the figures.

==================== ===================================================================
item                 choice
==================== ===================================================================
set index            plane in bit 6, ``(12 * line + column) mod 64`` in bits 5 to 0
tag                  ``line div 16`` and ``column div 4``, 8 bits, and a valid bit
lookahead            32 blocks
fill buffer          4 beats for each cache
read groups          two neighbouring blocks with equal vectors are read together
lanes                start on a group once the rows of its first block are present
==================== ===================================================================

Here line is the picture line of the plane and column the 64-byte line column (0 to 11). Five consecutive lines and two neighbouring columns never share a set, so the lines of one block, and of a read group, lie in distinct sets. Each set also holds the number of the last run of blocks that needs it, and a miss whose victim is still needed by a queued run waits.

Throughput
~~~~~~~~~~

The fabric answers the first read beat 32 core cycles after the address handshake and then one beat a cycle, with up to 8 reads outstanding, and gives each write response 6 cycles after the write's address and data have arrived. At that latency the sustained block rate must be at most 9 cycles per block on the 96-line strip workload. The rate is BLOCK_CYCLES divided by the block count, where BLOCK_CYCLES counts from the cycle in which the compensator accepts the first vector of the frame to the cycle of the last write response. FRAME_CYCLES counts from the start of the frame to done and is reported beside it.

Clocks, resets and modes
------------------------

============ ===== ============= ============= ================= ================ ===============================================
clock        edge  period, func  period, shift setup uncertainty hold uncertainty logic
============ ===== ============= ============= ================= ================ ===============================================
clk_core     south 8.70 ns       50 ns         0.26 ns           0.05 ns          all logic not on clk_fabric
clk_fabric   west  10.0 ns       50 ns         0.30 ns           0.05 ns          ahb_regs and the fabric half of crossings
============ ===== ============= ============= ================= ================ ===============================================

The two clocks are asynchronous. Every path between them passes through a sync_cell or carries data that a handshake holds stable. Those paths keep a maximum delay of one period of the receiving clock, and only their hold checks are cut.

===== ======= ========= ===========================================
mode  scan_en scan_mode clocks
===== ======= ========= ===========================================
func  0       0         clk_core 115 MHz, clk_fabric 100 MHz
shift 1       1         both at 20 MHz
===== ======= ========= ===========================================

Each reset is asserted asynchronously and released through its own reset_sync, two flops on the reset's own clock. In scan_mode the synchronizer is bypassed (Scan). The minimum length of each reset and the effect of each reset alone are given in the interface specification (Clocks and resets). Two cycles are enough because assertion clears every reset flop of the domain asynchronously, and the handshakes between the clocks need no longer reset. The address-phase registers of ahb_regs have no reset and sample the bus in every cycle, so that a transfer in the first cycle after the release of rst_fabric_n is kept. The bus carries only IDLE transfers while rst_fabric_n is low. After a core reset the band clearing takes 495 cycles before a start can request the configuration, by which time the fabric half has seen the old request fall.

Crossings
~~~~~~~~~

=================================================== ======================== ==============================
data                                                direction                method
=================================================== ======================== ==============================
committed configuration set                         clk_fabric to clk_core   request and acknowledge
STATUS bits 4 to 6, FRAME_CYCLES, BLOCK_CYCLES      clk_core to clk_fabric   request and acknowledge
BUSY                                                clk_core to clk_fabric   sync_cell
=================================================== ======================== ==============================

frame_ctrl raises the configuration request at a start. The fabric half loads the committed set into its holding register, raises the acknowledge one clk_fabric edge later and holds the set until the request falls. clk_core takes the set once it sees the acknowledge. The status crosses the other way after done. frame_ctrl loads the status word into its holding register and raises the request at the same edge, and the fabric half captures the word on the synchronized request. Request and acknowledge each pass through a two-stage sync_cell, and the data bits need none because they are held stable from the load until the acknowledge has been seen.

The holding registers on the sending side have no reset, so that a reset of the sending domain cannot change them while the receiving side captures them. A reset's assertion reaches the flops of its domain at slightly different times, and a load enable decoded from several of them could rise for that moment and reload a register with a mix of old and cleared bits. Each holding register is therefore loaded by a single flop, which a reset can only clear. The configuration acknowledge follows the load by one edge, because the committed set is itself being cleared when a fabric reset meets the load edge, and a set torn that way is then never acknowledged. The receiving side takes either a whole set or the whole status of one frame.

Memories
--------

======================= =============================== ===== =============== =============================
role                    macro                           count size (um)       port use
======================= =============================== ===== =============== =============================
band banks 0 to 7       RM_IHPSG13_2P_512x32_c2_bm_bist 8     685.49 x 219.77 port B reads, port A writes
filler line buffers     RM_IHPSG13_2P_256x32_c2_bm_bist 2     702.83 x 136.97 port B reads, port A writes
caches, two per picture RM_IHPSG13_1P_512x64_c2_bm_bist 4     784.48 x 191.34 one read or one write a cycle
======================= =============================== ===== =============== =============================

The sizes are those of the macros' LEF views. The 14 macros take 1.205 + 0.193 + 0.600 = 2.00 mm2.

Every macro sits behind its wrapper (sram_2p_512x32, sram_2p_256x32, sram_1p_512x64). A_DLY and B_DLY are tied to 1, the write port's byte masks are tied high, and every BIST input is held inactive. Both ports of a two-port macro run on the same clock.

At the slow corner read data is valid 6.6 ns after the macro's clock. DOUT therefore drives exactly one buffer (sg13g2_buf_2), placed at the pin, which drives one register beside it. The macros allow 64 fF on an output, and a register a few rows from the pin already came within 5 fF of that at the slow corner. With the macro clock at least 0.3 ns early (Clock tree), the buffer and register have 8.70 + 0.3 - 6.6 - 0.26 = 2.14 ns for the wire, the buffer and the setup.

The inputs need up to 1.1 ns of hold at the slow corner (DIN at a clock slew of 0.19 ns). The early macro clock covers 0.3 to 0.5 ns of it, and hold delay cells at the macro pins cover the rest. About 800 are expected, half of them in the bank channels, and they are counted in the cell estimate and in the channel area.

Clock tree
----------

clk_core enters at the middle of the south edge, the point of the allowed edges nearest the farthest registers (about 3.85 mm to the north corners). The tree follows the data flow. Each unit's clock gate (clock_gate, sg13g2_slgcp_1) is placed at the centre of the registers that it clocks and is fed from the port by a trunk of its own, so that no register's clock runs past its unit to a common root and back. A unit whose registers spread wide gets a copy of its gate, with the same enable and test input, for each region of them: its loads are halved at the median register across the longer side until the width and height of each region add up to at most 1,600 um. This gives the compensator seven gates, the projector five and the pixel writer two. The registers behind no unit gate get one driver at their centre, fed the same way. A trunk is a chain of sg13g2_buf_16 every 600 um, and the trunks start at sg13g2_buf_16 port buffers beside the pin, at most eight trunks to a buffer. A trunk stage then takes about 0.22 ns at the slow corner, of which the buffer's own delay is most; 1,200 um stages took 0.45 to 0.65 ns.

Below each gate a sg13g2_buf_16 heads a tree of at most seven loads to a buffer, split by place at the median, so that each load of the gate sits about the same number of levels below it. The eighth place is kept for an antenna diode, which the router's repair put on three long tree nets of trial r1, and two more places on the head buffer for the lane gates and SRAM branches that join it later. A tree buffer drives at most 1,500 um of wire, counted as a star from it to its loads, and a group that would need more is split into fewer, deeper groups. The loads of these trees are the gates that synthesis inferred, each placed at the centre of its registers, and drivers (sg13g2_buf_2) of clusters of up to 24 registers without a gate of their own, which put those registers one gate-like stage below the head as well. Below each inferred gate and cluster driver the same kind of tree is built, behind one buffer at the centre of the registers. The tree builder builds only the fabric clock's trees: its binary trees put nine levels between the compensator's gate buffer and its inferred gates, and three levels below an inferred gate with as few as nine registers, which clocked the gate 0.8 ns ahead of its registers and made its enable the worst path at global route. A buffer or gate that would land on a macro is placed beside it, outside the channels between macros unless everything it drives lies in one channel.

The branches of the unit gates and copies are then padded with sg13g2_buf_16 at their heads until each one's mean arrival is within 0.05 ns of the latest branch's mean. The latest register therefore sits on a padded branch near the port rather than in a far corner. Its latency on the tenth routed layout (runs, Tenth routed layout) was, by stage, at the slow corner on extracted parasitics:

=================================== ======================================== ==========
stage                               cells                                    ns
=================================== ======================================== ==========
port buffer                         sg13g2_buf_16                            0.12
trunk                               one sg13g2_buf_16                        0.16
unit gate copy                      sg13g2_slgcp_1                           0.22
head buffer                         sg13g2_buf_16                            0.16
balance pads                        nine sg13g2_buf_16                       0.93
head tree                           two levels of sg13g2_buf_16              0.37
inferred gate                       sg13g2_slgcp_1                           0.22
inferred gate's tree                three levels of sg13g2_buf_16            0.47
total                                                                        2.63
=================================== ======================================== ==========

The two gates of the bank columns, whose registers lie in the channels 3.3 to 3.8 mm from the port, have six trunk stages (1.3 ns) and no pads.

The port budgets count from the mean clock arrival over all registers of the clock (Timing budgets). Once the tree is built, each clk_core port register whose clock comes more than 0.15 ns before the mean of the clk_core port registers gets sg13g2_dlygate4sd1_1 cells at its clock pin, up to four, until it is within 0.15 ns of that mean. The fix stage after the routed repair (Floorplan) gives the port registers of either clock whose clock is still more than 0.35 ns before the budgets' mean the same cells, until they are within 0.15 ns of it, and routes their clock nets again. On the eleventh layout those were u_ahb_regs.write_phase, which has no reset, samples the bus in every cycle and therefore hangs on the ungated clk_fabric branch (0.50 ns before the mean on the flow's extraction), and the two stages of the core reset synchronizer (0.39 ns), two cells each.

The SRAM clock pins hang on the head buffer of their gate ahead of its tree and are clocked 0.3 to 0.5 ns ahead of the registers at their pins. This gives time to DOUT capture and part of the input hold, at the cost of setup on the loop's write pins.

Synthesis gives a clock gate to each group of registers that share an enable. Each cache lookup's set index, tag entries, valid bits and run numbers keep a hold mux instead: the enables of the tag entries and run numbers end the lookup's longest cone (set index, tag compare, victim test, set decode), a gate's enable is due at the gate's clock, which is about 0.5 ns earlier than a leaf register's, and the gate adds 0.33 ns of setup. In the fifth sign-off run every setup miss ended at those gates. The 4,096 registers cost about 9,200 more cells than with gates.

Insertion delay must be at most 3.0 ns from the clock port to every flop and SRAM clock pin at the slow corner, on both clocks, so that the chip can balance the block with the decoder core and the memory fabric. No buffer or gate of a tree drives more than 8 sinks.

The insertion delay is measured as the network latency from the clock port pin: the port at an ideal edge without a driving cell, no derate, at the slow corner on sign-off's maximum-RC extraction (capacitance scaled by 1.12). This is the latency that the hand-off timing models carry and that the chip balances, while the chip's own clock driver and its on-chip variation margin belong to the chip's timing. The clock tree check prints the figure from the edge ahead of the constraints' driving cell (sg13g2_buf_4) with the 5 % late derate beside it. On the ninth routed layout the two read 3.066 and 3.377 ns at the latest register, on the tenth 2.632 and 2.902 ns, and on the eleventh 2.656 and 2.926 ns.

A clock cell below the trunks (buffer, gate or gate copy) whose loads all lie in one channel is moved to their centre inside the channel once the tree is built, from the leaves up, because the routed net from a cell above a cache pair to registers in its channel ran round the end of the macros at four times its length.

A tree shares its registers among its leaf buffers without regard to the macros. A register in a channel whose leaf stands outside it therefore moves to a sibling leaf (a leaf on the same parent net) inside the channel, if that leaf drives fewer than 8 registers, the farthest register first. On the seventh layout three hole filler registers in the line buffers' channel read 176 ps of clock slew at the typical corner, against 150 ps, from a leaf 190 um south of the channel.

Scan
----

Scan is full: every flop is a scan flop. The chains are stitched in placement order.

====== ========== ====================================
chains clock      ports
====== ========== ====================================
0 to 7 clk_core   scan_in[7:0], scan_out[7:0]
8      clk_fabric scan_in[8], scan_out[8]
====== ========== ====================================

No chain ends on the first stage of a synchronizer. The clock gates take TE from scan_en, so every flop is clocked during shift. scan_mode bypasses the reset synchronizers, so the reset ports control every reset in test.

Floorplan
---------

The first estimate took the macros at 2.00 mm2 and the cells at 0.65 mm2, which at a starting utilization of 53 %, macros included, gave a core of 2.65 / 0.53 = 5.00 mm2, about 2,740 x 1,830 um at 1.5:1. The floorplan script derives the outline from the cell area after scan replacement instead. With the first synthesis that is 1.81 mm2 of cells, so the core is (1.81 + 2.00) / 0.53 = 7.18 mm2, or 3,286.6 x 2,184.8 um at 1.5:1 (build/flow/reports/floorplan.txt).

=========================================== ========================================================================================
region                                      contents
=========================================== ========================================================================================
south-west and south-east corners           one cache each, as a facing pair (785 x 463 um)
south edge between the cache pairs          the AXI pins, about 1,170 um of edge
south middle                                lanes, read schedule, writer and the three AXI masters, with port registers at the edge
south edge below the projector              vector reader, feeding the projector through a pipelined path
west and east sides, above the caches       band banks, one column of four on each side, as two facing pairs (about 1,060 um tall)
west edge between cache pair and banks      about 300 um free of macros, for the west pins and the register file
north middle, between the bank columns      projector central logic, hole filler and its two line buffers
=========================================== ========================================================================================

In a facing pair the lower macro is mirrored so that its pins face up and the upper one keeps its pins down, with an 80 um channel between the two pin edges. Mirroring keeps the supply pins vertical (Power grid). A cache pair is 784.48 wide and 2 x 191.34 + 80 = 463 um tall. Four banks and the two channels of a column take 4 x 219.77 + 2 x 80 = 1,039 um, and with the spacing between its pairs the column is about 1,060 um tall. Each bank's loop logic, hold cells and spare gates are placed in its channel at the bank's pins. The two line buffers are placed one above the other, because side by side (1,406 um) they are wider than the 1,368 um between the bank columns.

A cache pair's channel opens only at its two ends, so a net from the channel to a cell above the upper macro runs round the macro. In the second sign-off run such nets of the tag and window logic reached 258 fF behind an o21ai_1 and made the worst setup path. Keeping the cache logic off the space above the pairs during global placement packed the south middle to 69 % cell density, and global route then overflowed when hold buffers were added, also with the 300 um next to each pair's inner end left open. The cache logic is therefore placed freely. The flow repairs those nets on global-route and extracted parasitics, which see the route round the macro, and the clock tree buffers of registers in a channel are moved into the channel (Clock tree). The resizer judges a net by a Steiner tree that crosses the macro, so after detailed routing every net whose extracted slew at the slow corner is over 2.0 ns gets a sg13g2_buf_8 at its driver before the routed repair; in the fifth sign-off run 113 pins of such nets were over the 2.51 ns limit. The routed repair runs in up to three passes, each from the extraction of the one before and each routing every signal net again, until setup and hold are met and no pin is over its slew or capacitance limit at the slow or fast corner. A pass that met timing on the seventh layout still left four SRAM address pins over the slew limit in its new route. A fix stage after the repair therefore reads the last pass's extraction and gives each net that is still over a limit an sg13g2_buf_8 at its driver, and each early port register a delay cell at its clock pin (Clock tree), routing only those nets again. On the eleventh layout that was one net, to bank 0's B_ADDR[3], and three registers. The router reaches the SRAM pins, which lie off its track grid, with short access jogs, and where a jog starts in the middle of another path of the wire the extraction can leave the jog and its pin off the net's RC tree (one tie input of a line buffer in the sixth layout, which LVS found connected). The finish stage adds a path of the same geometry from a junction of the net to each such pin and extracts the result again, which must leave no pin off.

An SRAM's abstract does not carry the wire inside the macro, which adds to the cumulative antenna ratio of every net at an input pin against the technology LEF's limit of 200, and check_antennas, which reads the abstracts, does not count it. A net's metal is also protected only by a driver or diode that lower metal already joins. So that every net at an SRAM's edge joins a diode on its lowest layers, whatever path its route takes, the flow places an sg13g2_antennanp beside each SRAM input on a net that logic or the clock tree drives, just outside the macro's clearance in front of the pin, and beside each cell input on a net that an SRAM output drives. Inputs on constant nets get none, since the diffusion of the tie cell, or of the buffer after it, joins their wire on Metal1. The diodes are placed before global routing, in up to three rounds each followed by legalisation, and again in each later stage that adds cells: each pass of the routed repair, the fix stage, the ECO stage and the ECO's repair stage. A diode on the net within 40 um of the pin in x and in y counts as beside it, and a net whose driving cell is at Liberty's fanout limit of 8 gets no new one. The global route and finish stages report the pins without a diode beside them (build/flow/reports/groute.txt and finish_sram_diodes.txt). The project's strict antenna check (make antenna-strict) runs the kit's antenna deck on the final GDS, the macros' metal included, with a driver or diode counted only from the layer that joins it. A gate over the ratio of 200 by at most 220 may stand and is listed; any other rule item fails the check. The eleventh layout, the last one finished, was laid out before the flow placed these diodes, and its GDS, on both revisions, has two nets over the limit at bank 5's A_ADDR[7] and A_ADDR[6] (246 and 233 on Metal4).

Every channel between macros is at least 80 um wide, because narrower ones failed global route on this kit. On each side the stack of cache pair, free edge and bank column needs 463 + 300 + 1,060 = 1,823 um, which the planned core height of 1,826 um would barely have held. The core of 2,184.8 um leaves 663 um of the west edge free of macros for the 118 west pins.

===== ====================================================================================== =====
edge  pins                                                                                   count
===== ====================================================================================== =====
south ``vec_*``, ``ref_*``, ``pix_*``, clk_core, rst_core_n                                  498
west  AHB-Lite, start, done, clk_fabric, rst_fabric_n, scan_en, scan_mode, scan_in, scan_out 118
north none                                                                                   0
east  none                                                                                   0
===== ====================================================================================== =====

The AXI pins lie between the cache pairs, and the west pins lie in the part of the west edge that is free of macros.

Power grid
----------

========= ========== ===============================================================
layer     direction  use
========= ========== ===============================================================
Metal1    horizontal standard cell rails
Metal5    horizontal straps over the SRAMs, crossing their vertical Metal4 supply pins
TopMetal1 vertical   straps, which are the block's supply pins
TopMetal2            not used in the block (the chip's horizontal grid)
========= ========== ===============================================================

Signals route on Metal1 to Metal5. The rails join the TopMetal1 straps through via stacks. The SRAMs' VDD, VDDARRAY and VSS pins are vertical Metal4 stripes, so horizontal Metal5 straps laid over each SRAM cross and connect to them, and join the TopMetal1 straps above. Over the standard cells there is no Metal5 strap, because a strap there lies along the rails and its vias would close Metal2 to Metal4 under it (runs, Power grid: Metal5 straps and the rails). A rotated SRAM would turn its stripes parallel to the straps, so no SRAM is rotated. VDD and VDDARRAY are one net.

Static IR drop must stay within 3 % of the supply on each rail, with the block fed where the chip's TopMetal2 grid crosses the TopMetal1 straps. The TopMetal1 straps are 10 um wide at a pitch of 120 um, and the drop measured at sign-off is given in the integration notes (Quiraing-ECU integration notes, Supply).

Timing budgets
--------------

=================== ========== ===================== ===================
interface           clock      budget outside (ns)   left inside (ns)
=================== ========== ===================== ===================
vector port         clk_core   3.9                   4.54
reference port      clk_core   4.3                   4.14
pixel write port    clk_core   3.5                   4.94
start and done      clk_core   3.5                   4.94
AHB-Lite            clk_fabric 4.0                   5.70
=================== ========== ===================== ===================

Each budget is both the input delay and the output delay of its ports. It counts from the mean arrival of the clock at the block's flops, because the chip balances the block's tree with the decoder core and the memory fabric. The inside part is the period less the budget and the setup uncertainty, and holds one port register, its wire to the pin and that register's skew from the mean. Inputs are driven by sg13g2_buf_4 and outputs drive 20 fF.

The scan ports have no budget of their own in the requirements. In functional mode they take the start/done budget of 3.5 ns, and in shift mode every port gets 20 ns of the 50 ns period, which leaves the tester half the cycle.

Setup and hold are checked in both modes at the slow corner (1.08 V, 125 C) and the fast corner, with extracted parasitics and 5 % OCV derates. In the base revision the collision loop must keep at least 1.0 ns of setup slack at the slow corner, which the ECO uses.

Sizes
-----

================ ========== ========================= =======
unit             planned    first synthesis, cells    flops
================ ========== ========================= =======
frame_ctrl       800        807                       410
vec_reader       1,500      3,790                     1,231
projector        6,000      6,837                     1,952
hole_filler      3,000      5,882                     660
compensator      12,000     56,425                    13,077
ref_port         1,500      529                       296
pix_writer       3,500      5,178                     1,936
ahb_regs         1,500      1,199                     497
crossings        400        287                       281
total            30,200     80,956                    20,344
================ ========== ========================= =======

The first synthesis (flow/synth.tcl with clock gates inferred for shared enables, LANES = 4, before scan replacement) gives 80,956 cells, of which 4,774 are buffers that the scan stage removes again. Without the inferred clock gates every held register costs a feedback mux, and the same RTL gave 121,786 cells. The compensator alone is 4.7 times its estimate. Its flops are the tags and run numbers of both caches (4,352), the window buffers (2,560), the lookahead queue (1,376), the fill buffers (1,104) and the lanes (1,128). The estimate did not count the run numbers, the read groups or a lookahead of 32 blocks, which the cache replay showed to be needed for 9 cycles per block.

The lookups' tag entries, valid bits and run numbers later lost their inferred gates for timing (Clock tree), and the same synthesis of the frozen RTL now gives 91,389 cells (runs, Sixth routed layout), within the size check's 121,500.

LANES sets the lane count within 3 to 5. LANES = 3 gives the smallest design (80,106 cells in the same synthesis, 850 fewer) but misses the block rate (9.47 cycles per block in the workload run), because 24 samples then fill the 8 read cycles exactly. LANES = 5 gains nothing over 4 (8.82 against 8.84). LANES is therefore 4, the value nearest 33,000 cells that meets the rate.

The size in the specification's limits was first the estimate of about 33,000 cells. It was corrected to 81,000 cells, the first synthesis of the full design at LANES = 4, because the estimate left out the caches' run numbers and read groups and the 32-block lookahead that the block rate needs. The size check allows 1.5 times the planned size. The outline entered the limits at the same time as a goal of at most 7,370,000 um2 of die area, which is the 3,301.0 x 2,196.2 um core at 53 % starting utilization with its margin. Floorplan changes stay inside that outline, and the floorplan stage holds the core at it when the cell area at 53 % would need more, as it did once the lookup registers kept hold muxes (53.7 %).

Every scan flop of the kit has a reset pin, so a flop without a reset needs a tie cell on it, as do the constant outputs and inputs. Synthesis leaves one tie cell of each kind. Placement takes the loads in bands 20 um high, west to east, and gives each group of up to eight loads within 40 um one tie cell at its middle, eight being the kit's fanout limit. This gives 22,321 loads on 3,594 tie cells instead of one tie cell for each load. The SRAMs' test inputs allow little slew (0.476 ns at the typical corner), and a shared tie reached 0.50 ns there. A tie cell for each macro pin, the first cure, overflowed global route at the bank and line buffer pins. Those pins therefore share ties in groups of up to eight neighbouring pins, and each such group is driven through a sg13g2_buf_2 placed with its tie cell, which keeps every SRAM input within its slew limit at all three corners.

ECO provision
-------------

The ECO revision changes the win condition of the collision loop in all eight banks (Projection) and adds zero tests of the new and the stored vector, whose 22 bits lie at both ends of the word's pins. It is made on the routed base database with the floorplan, macros, power grid and clock tree frozen. At most 200 standard cells may be added, resized or moved, and no flop may be added. Built from new cells it needs about 30 cells a bank, 240 in all, so the base provides:

* at least 1.0 ns of setup slack on the loop at the slow corner,
* free rows in each bank channel,
* a field of at least 40 tied-off spare gates (NAND2, NOR2, inverters, AOI, XOR and MUX2) in each of the four bank channels, placed after global placement.

The ECO then mostly rewires spare gates.

The frozen RTL, flow scripts and loop reference stay as they are, so that make rebuilds the base. The RTL change is a patch to band_loop.sv (eco/rtl.patch), which make applies to a copy of the RTL (make eco-src). The testbench checks that copy against the ECO revision's expected pictures (make bench-eco), and the frozen synthesis script synthesizes it (make eco-synth). Five directed tie cases cover every kind of meeting in the table under Projection and the two bypasses from ``wr_q``. The testbench runs them after the collision case when +ties is given, against the expected pictures of either revision:

================= ================================================== =======================
case              meetings                                           revisions
================= ================================================== =======================
tie_zero_moving   zero stored, nonzero new (horizontal and vertical) differ
tie_moving_zero   nonzero stored (horizontal and vertical), zero new equal
tie_moving_moving two nonzero vectors, at weights 256 and 128        equal
tie_near          the three kinds that occur, one cycle apart        differ at the zero cell
tie_far           the three kinds that occur, two cycles apart       differ at the zero cell
================= ================================================== =======================

The ECO revision has its own sign-off configuration with the limits of the base, the routed base database as its frozen start, and a goal of at most 200 standard cells added, resized or moved. Its frozen check keeps the ports, pins and their order, the outline, the clock tree and the placement, so that no macro or base cell moves or is removed, and the wires of TopMetal1 and TopMetal2 and their vias, which carry only the power grid. The grid's Metal1 rails, Metal5 straps and via stacks share their layers with signal wires, so an own check (make supply-grid) compares every shape of the supply nets on the two databases. Another own check (make eco-flops) compares the flop instances of the two final netlists. The ECO stage (make eco-layout) rewires the spares of the routed base, adds the few cells that no spare can serve, reroutes the changed nets, repairs antennas and streams out, and stops when more than 200 cells are changed or the loop's setup slack is negative. The router also moves wires of nets beside the changed ones, and on the seventh layout that raised one SRAM address pin's slew by 46 ps, so a second step reads the change's extraction and gives every net with a pin over its slew or capacitance limit a sg13g2_buf_8 at its driver, then reroutes only those nets. Its buffers and their antenna diodes count against the 200 cells.

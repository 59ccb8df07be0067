Quiraing-ECU interface specification
====================================

The block has three AXI4 masters on clk_core, a start/done handshake with the decoder on clk_core, and an AHB-Lite register slave on clk_fabric. This document gives everything that is visible at the ports and in the registers. The function that the block computes is in the Quiraing-ECU specification.

Clocks and resets
-----------------

============== ====== ============================================================================
port           dir    description
============== ====== ============================================================================
clk_core       in     core clock, 115 MHz (8.70 ns)
rst_core_n     in     core reset, active low, asserted asynchronously, released through a synchronizer
clk_fabric     in     register clock, 100 MHz, asynchronous to clk_core
rst_fabric_n   in     register reset, active low, asserted asynchronously, released through a synchronizer
scan_en        in     scan shift enable
scan_mode      in     scan mode: the reset synchronizers pass the reset ports straight through
scan_in[8:0]   in     scan chain inputs (chains 0 to 7 on clk_core, chain 8 on clk_fabric)
scan_out[8:0]  out    scan chain outputs
============== ====== ============================================================================

Each reset must be held low for at least 2 cycles of its own clock with that clock running. Both resets may be asserted in any order and at any time.

Core reset alone
  All clk_core logic returns to its reset state at once. ``done`` falls, and every valid and ready output of the three AXI ports is low from the assertion until the end of the reset. After release the block clears the band, and a start that is waiting is taken at the 500th clk_core edge after the release. Every valid and ready output of the three AXI ports stays low from the reset until the first frame starts, so no beat or response is taken while no transfer is outstanding. The register file keeps its programmed and committed sets, so the next start fetches the committed set again. The status of an interrupted frame is not reported.

  The fabric side of the three AXI ports must be reset by rst_core_n too, so that any transfer that the fabric has accepted but not finished is discarded. The block issues no transfer that could be confused with one from before the reset.

Fabric reset alone
  The register file returns to its reset values, including the committed set. ``hreadyout`` is low from the assertion and rises at the third clk_fabric edge after rst_fabric_n rises, one edge after the synchronized reset ends. It rises one edge later if a read is taken at that edge, for the read's wait state. It also rises one edge later if a transfer of another size is taken at the second or third edge, because the first cycle of its ERROR response comes at the third. Note that AHB-Lite slaves usually drive HREADYOUT high during reset. This block holds it low instead because the requirements allow no transfer into logic in reset, and since rst_fabric_n is the bus's own reset, the bus carries only IDLE transfers while it is low. A transfer whose address phase ends at any clk_fabric edge after the release is served. This includes a transfer in the first cycle after the release, which a bus can issue while another slave or the default slave drives HREADY. Its data phase waits until ``hreadyout`` rises, and it then completes as any other transfer does (AHB-Lite register port). A frame in progress continues with its own copy of the configuration. A start that fetches the configuration after a fabric reset and before the next COMMIT is refused.

Decoder handshake
-----------------

========= ====== ==========================================
port      dir    description
========= ====== ==========================================
start     in     frame request, a level (clk_core)
done      out    frame finished or refused, a level (clk_core)
========= ====== ==========================================

The decoder raises start and holds it until it sees done. The block begins a frame when start is high, done is low and the band clearing after a core reset has finished. A start that arrives during the clearing waits and is then accepted. The block fetches the committed configuration, and refuses the frame if no set has been committed since the last fabric reset or if the committed set is not valid. A refused frame raises done, with the REFUSED status bit, within 5 clk_core cycles plus 6 clk_fabric cycles of the clk_core edge that takes the start. If the frame before raised done less than 3 clk_core cycles plus 6 clk_fabric cycles before that edge, the bound counts from that later point instead, because the configuration request waits for the acknowledge of the frame before to fall. Otherwise done rises after the last write response of the frame.

done stays high until start is low, and falls in the cycle after start is sampled low. If start is already low when the frame ends, done is high for one cycle. A start that falls during a frame does not stop it.

Vector port
-----------

AXI4 read master, 64-bit data, on clk_core.

============== ====== ======================================================
port           dir    value
============== ====== ======================================================
vec_arvalid    out
vec_arready    in
vec_araddr     out    64-byte aligned
vec_arlen      out    7 (8 beats), or fewer for the last burst of the field
vec_arsize     out    3 (8 bytes), constant
vec_arburst    out    1 (INCR), constant
vec_rvalid     in
vec_rready     out
vec_rdata      in     bits 31:0 hold the word at the lower address
vec_rresp      in     SLVERR or DECERR sets READ_ERROR
vec_rlast      in
============== ====== ======================================================

The motion field (``720 * HEIGHT`` bytes from VEC_BASE) is read in order in bursts of at most 64 bytes that start at 64-byte boundaries, so no burst crosses a 4 KB boundary. At most 2 bursts are outstanding.

Reference port
--------------

AXI4 read master, 128-bit data, on clk_core.

============== ====== ======================================================
port           dir    value
============== ====== ======================================================
ref_arvalid    out
ref_arready    in
ref_araddr     out    64-byte aligned
ref_arlen      out    3 (4 beats), constant
ref_arsize     out    4 (16 bytes), constant
ref_arburst    out    1 (INCR), constant
ref_arid       out    0 for the previous picture, 1 for the picture before
ref_rvalid     in
ref_rready     out
ref_rdata      in     bits 8k+7 to 8k hold the byte at address offset k
ref_rresp      in     SLVERR or DECERR sets READ_ERROR
ref_rlast      in
ref_rid        in
============== ====== ======================================================

At most 8 reads are outstanding. Read data of the two IDs may interleave, and each ID's bursts return in order.

Pixel write port
----------------

AXI4 write master, 128-bit data, on clk_core.

============== ====== ======================================================
port           dir    value
============== ====== ======================================================
pix_awvalid    out
pix_awready    in
pix_awaddr     out    16-byte aligned
pix_awlen      out    0 (one beat), constant
pix_awsize     out    4 (16 bytes), constant
pix_awburst    out    1 (INCR), constant
pix_wvalid     out
pix_wready     in
pix_wdata      out    bits 8k+7 to 8k hold the byte at address offset k
pix_wstrb      out    all ones, constant
pix_wlast      out    1, constant
pix_bvalid     in
pix_bready     out
pix_bresp      in     SLVERR or DECERR sets WRITE_ERROR
============== ====== ======================================================

The picture is written in tiles of four blocks (16 luma pixels by 4 lines, and 16 chroma bytes by 2 lines). Each tile is six single-beat writes: the four luma lines from top to bottom, then the two chroma lines. Tiles are written in raster order. The write address and the write data of a beat may be sent in either order, and the slave must accept both.

AHB-Lite register port
----------------------

AHB-Lite slave, 32-bit, on clk_fabric. hburst, hprot and hmastlock are not used.

============== ====== ======================================================
port           dir    description
============== ====== ======================================================
hsel           in
haddr[11:0]    in     byte address within the block's 4 KB region
htrans[1:0]    in     IDLE and BUSY are answered OKAY with no wait state
hwrite         in
hsize[2:0]     in     only word transfers (2) are accepted
hburst[2:0]    in     not used
hprot[3:0]     in     not used
hmastlock      in     not used
hwdata[31:0]   in
hready         in
hrdata[31:0]   out
hreadyout      out
hresp          out
============== ====== ======================================================

A word write completes with no wait state and takes effect at the end of its data phase. A word read has one wait state and returns the register's value at the end of the previous transfer, so a read directly after a write returns the written value. A transfer of any other size gets the two-cycle ERROR response and changes nothing. Addresses outside the map read as zero and ignore writes. Writes to read-only registers are ignored.

Registers
---------

====== =============== ====== =========== ==========================================================
offset name            access reset       description
====== =============== ====== =========== ==========================================================
0x00   ID              RO     0x45435531  block identifier
0x04   CONTROL         WO     0           bit 0 COMMIT: copy the programmed set into the committed set. Reads as zero.
0x08   STATUS          RO     0           see below
0x0C   HEIGHT          RW     0           bits 7:0, frame height in block rows, 1 to 144
0x10   STRIDE          RW     0           bits 15:0, line stride in bytes of all three pictures
0x14   VEC_BASE        RW     0           motion field base address
0x18   PREV_Y_BASE     RW     0           previous picture, luma plane
0x1C   PREV_C_BASE     RW     0           previous picture, chroma plane
0x20   BEFORE_Y_BASE   RW     0           picture before, luma plane
0x24   BEFORE_C_BASE   RW     0           picture before, chroma plane
0x28   OUT_Y_BASE      RW     0           output picture, luma plane
0x2C   OUT_C_BASE      RW     0           output picture, chroma plane
0x30   FRAME_CYCLES    RO     0           clk_core edges of the last frame, from the one that takes the start (start high, done low) to the one that raises done, both counted
0x34   BLOCK_CYCLES    RO     0           clk_core cycles of the last frame's block stream
====== =============== ====== =========== ==========================================================

Unused bits read as zero and ignore writes.

STATUS bits:

==== =============== =============================================================
bit  name            meaning
==== =============== =============================================================
0    COMMITTED       a set has been committed since the last fabric reset
1    CONFIG_VALID    the programmed set is valid
2    BUSY            a frame is in progress (synchronized from clk_core)
4    REFUSED         the last frame was refused
5    READ_ERROR      the last frame saw an error response on a read port
6    WRITE_ERROR     the last frame saw an error response on the write port
==== =============== =============================================================

A set is valid when every base and STRIDE are multiples of 64, STRIDE is at least 768, and HEIGHT is 1 to 144. Two more rules are not checked and must be kept by the driver. The output planes must not overlap the motion field or either reference picture, and no field or plane may extend past address 0xFFFFFFFF.

Bits 4 to 6 and the two counters describe the last frame that ended with done. BUSY falls with done, before bits 4 to 6 and the counters are updated, so one read can show BUSY clear with the bits of the frame before. For a frame that ran, the bits and counters are updated within 2 clk_core cycles plus 4 clk_fabric cycles after done rises. A refused frame can end while the status of the frame before is still crossing, and its update then waits for that transfer, so it comes within 9 clk_core cycles plus 12 clk_fabric cycles. If a frame's status has not begun to cross when the next frame ends, which only a refused next frame can do, STATUS skips it and shows the next frame.

The bits and counters keep their values through a core reset. A core reset less than 2 clk_core cycles plus 1 clk_fabric cycle after done rises, or while the update waits, can leave them showing the frame before. A fabric reset during the update leaves them either at their reset values or showing the frame that ended, and the order is free.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The programmed registers are not used directly. A write of 1 to CONTROL.COMMIT copies all of them at once into the committed set. At every start, frame_ctrl requests the committed set across the clock boundary and waits for it, so a frame always uses one whole committed set, and register writes during a frame affect only later frames. The set is captured at the fourth or fifth clk_fabric edge after the clk_core edge that follows the one that takes the start, or that follows the later point given under Decoder handshake. A COMMIT that ends before that edge applies to the frame, and the outcome of one that ends at those edges is free. A fabric reset asserted before that edge applies to the frame, one asserted less than 2 clk_fabric cycles plus 2 clk_core cycles after it may or may not, and a later one does not.

Errors
~~~~~~

An error response on any port does not stop the frame. Read data that came with an error response is used as it is, the frame runs to the end, and the error shows in STATUS. A refused frame issues no AXI transfer.

Revisions
---------

The block is delivered in two revisions, base and ECO. They have the same ports, registers and ID value. They differ only where two blocks are projected onto one cell with equal weights (Quiraing-ECU specification, Projection), and so in the written picture and in the reference reads that follow from the vector of that cell. The heavier vector always keeps the cell. On equal weights the base keeps the vector of the earlier block in raster order, and the ECO lets a nonzero vector replace a zero vector of an earlier block. A block is predicted with the vector that holds its cell:

================ ================ ================ ================
earlier block    later block      base             ECO
================ ================ ================ ================
zero vector      nonzero vector   earlier vector   later vector
nonzero vector   zero vector      earlier vector   earlier vector
nonzero vector   nonzero vector   earlier vector   earlier vector
================ ================ ================ ================

Two zero vectors never land on one cell, because a zero vector covers only its own block. The outcome is the same whatever the spacing of the two blocks in the vector stream, including consecutive vectors, and whatever the stalls on the three AXI ports.

Cache replay of the strip workload
==================================

The replay (``make model-replay``, which runs ``python3 model/cache_replay.py``) plays the reference accesses of the 96-line strip workload through the compensator's caches cycle by cycle. The workload is ``workload.strip(seed=1)`` (24 block rows, 4,320 blocks), projected and filled by the reference model, so the replay sees the final block vectors that the compensator receives. It models the lookahead queue, the tag lookup with its fill issue, the reference port with 8 reads outstanding and a first beat 32 cycles after the address handshake, the shared R channel at one beat a cycle, the beat buffers that write their words into SRAM cycles left idle by the read schedule, the read schedule of both caches in step, the window buffers, the lanes and the writer slots. The rate is counted from the first vector accepted to the last block read, plus a writer drain of 48 cycles, over the block count.

Result
------

The organization that was fixed by the replay and then built reads as follows::

  set mapping row12      own lines of every block in distinct sets
  organization        lookahead 32 blocks, beat buffer 4 beats a cache, 4 lanes, pairs
  line fills          2329 previous, 2474 before (2.22 beats a block a cache)
  groups              444 single, 1938 pairs
  schedule waits      fill 9502, window 6853, credit 0 cycles; R held 8611 cycles; lookup on a needed victim 8631
  block cycles        35638 (with 48 cycles of writer drain)
  cycles per block    8.250
  frame cycles        39245 (first vector at cycle 1800)

The set index of a line is the plane in bit 6 and ``(12 * row + column) mod 64`` below it, where row is the picture line and column the 64-byte line column (0 to 11). Five consecutive rows and two neighbouring columns never meet in one set, and a whole block row of luma (5 rows of 12 lines) fits in the 64 sets of its plane, so a block row with uniform motion replaces nothing that it still needs. The replay checks at every start that the lines of every block, and of every block together with its right neighbour at the same vector, lie in distinct sets, over all vertical vectors, horizontal vectors from -40 to 40 quarter pixels and block positions at the picture edges, line boundaries and centre, in both caches. The set then fixes the row modulo 16 once the column modulo 4 is known, so the tag is row / 16 and column / 4 (8 bits).

The lookahead is 32 blocks. A block whose lines equal those of the block before it joins that block's run and needs no lookup, and the first block of a run checks one line a cycle in each cache. Each set holds the number of the last run that needed it, and a miss whose victim belongs to a run that is not yet read waits. Two neighbouring blocks with the same vector are read as one group, because the window rows of both lie in the same two words. A group of two takes the same 8 read cycles as one block and leaves the SRAMs idle for fill words while the lanes work through 12 beats. The lanes start on a group as soon as the rows of its first block's beats have arrived, not when its last row has.

Variants
--------

Each variant changes one option of the script against the organization above.

=================================== ================== ================
variant                             option             cycles per block
=================================== ================== ================
organization as built                                  8.250
lookahead 16 blocks                 ``--depth 16``     8.839
lookahead 24 blocks                 ``--depth 24``     8.352
beat buffer of 8 beats              ``--beats 8``      7.979
every block read on its own         ``--no-pair``      9.836
set from row mod 8 and column mod 8 ``--mapping r3c3`` 9.822
3 lanes                             ``--lanes 3``      9.359
5 lanes                             ``--lanes 5``      8.393
=================================== ================== ================

Reading every block on its own costs 7.7 read cycles a block before any fill, and the fill words then find too few idle SRAM cycles, so the R channel is held for 15,685 cycles. The row-and-column mapping fills 19% more lines than ``row12`` and more than twice as often meets a victim that a queued block still needs (19,417 cycles against 8,631), which empties the lookahead. With 3 lanes the lanes take 8 cycles a block, and the windows then hold the read schedule for 15,172 cycles. A beat buffer of 8 beats gains 0.27 cycles a block for 1,024 more flops and was not taken.

Compared with the RTL
---------------------

A unit testbench of the compensator and reference port, which is not part of the repository, runs the same final vectors through the RTL with random picture bytes, a fabric model that answers the first beat 32 cycles after the address handshake and interleaves the two IDs, and a writer that returns each slot 10 cycles after the block. Every sample matched the specification's formula. The top-level testbench's workload run was also built with every unit, and it passed its picture check. Its figure counts to the last write response and includes the pixel writer's slot return.

================================== ========== ============== ===============
configuration                      replay     unit testbench top-level run
================================== ========== ============== ===============
LANES 4, lookahead 32              8.250      8.439          8.84
LANES 4, lookahead 24              8.352      8.569          8.97
LANES 3, lookahead 32              9.359      9.494          9.47
LANES 5, lookahead 32              8.393      8.640          8.82
================================== ========== ============== ===============

Before the lanes started early, with a lookahead of 24 blocks, the top-level run printed ``FIGURE cycles_per_block 9.35``. A count of the compensator's read schedule in that run found 5,856 cycles in which a group was ready but no writer slot was free, against none in the unit testbench. The pixel writer returns its slots four at a time once a tile has been sent, so a slot is held from the start of the first block's reads until its tile of four blocks has been written. The early lane start shortens that hold by about 5 cycles a group and the longer lookahead keeps more groups ready, which together brought the run to 8.84. The writer slots still held the schedule for 6,305 cycles in that run, so more slots (12, three tiles) or an earlier return would widen the margin.

The RTL keeps 8-bit run numbers in its tag arrays, and a stale number can alias a recent one and hold a miss back. With a lookahead of 24 blocks and the lanes starting after the last row, the strip ran in the unit testbench at 9.621 cycles a block with 5-bit run numbers, 9.149 with 6 bits, 8.713 with 7 bits and 8.573 with 8 bits, which is the width built.

Not modelled
------------

The replay returns the bursts of both IDs in address order, while the testbenches' fabric models interleave them. Run numbers in the replay never wrap. The writer is a fixed slot delay of 12 cycles after the lanes, with no write channel and no tiles, and the drain allowance of 48 cycles is assumed, not measured. The frame cycles rest on an assumed start-up (vectors released at one a cycle once block row r + 9 is projected, from cycle 1,800), so they are an estimate. The replay does not model the lane pipeline beyond its start, and it does not model cell area. The remaining difference of about 0.2 cycles a block against the unit testbench comes from these simplifications and from pipeline stages of the lookup and the schedule that the replay counts only in part.

Clock tree latency by stage
===========================

The second routed layout read 2.07 to 3.80 ns of insertion delay at the slow corner, against 3.0 ns, where its tree stage had read 3.27 ns at most. The latency of its earliest and latest registers was traced stage by stage on the tree stage's database (placement estimates, capacitance unscaled, as that flow timed it) and on the routed database with sign-off's slow SPEF (capacitance times 1.12). Figures are in ns, cell delay plus wire delay, with the worst slew of the stage.

Latest register
---------------

``u_compensator.g_cache[1].u_store.odd_addr_q[3]``, in cache 1's channel, behind a register cluster driver.

=========================== =================================================== ===================== ===================== ==================
stage                       cells                                               tree stage            routed                wire length (um)
=========================== =================================================== ===================== ===================== ==================
port to root                port wire, two buf_16 repeaters, root buf_16        0.470 + 0.192, 0.136  0.432 + 0.137, 0.125  1,299 to 1,310
root to unit gate           u_comp_gate (sg13g2_slgcp_1), fanout 1              0.213 + 0.001, 0.124  0.243 + 0.003, 0.158  52 to 73
unit gate to cluster driver buf_8 gate buffer, then 8 levels of buf_16          1.367 + 0.090, 0.154  1.459 + 0.266, 0.225  4,118 to 5,769
cluster driver              buf_2 in the cache channel, fanout 1                0.238 + 0.006, 0.188  0.740 + 0.123, 0.887  247 to 1,011
driver to register          two buf_16                                          0.299 + 0.017, 0.047  0.503 + 0.096, 0.205  294 to 1,086
total                                                                           2.895                 4.002                 
=========================== =================================================== ===================== ===================== ==================

The tree builder had placed every buffer that serves a register in a cache channel above the cache pair, at y of about 527 um. Clock nets use Metal4 and Metal5 only, and Metal4 cannot cross a macro, so each of these nets ran round the 785 um end of the pair. Of the 1.107 ns that the latest register gained from the tree stage to routing, about 1.03 ns came from these detours (the buf_2 net alone 0.618 ns, the slower input slew of the buffer below it 0.164 ns, the two leaf nets 0.25 ns), 0.20 ns from sign-off's capacitance scale, and -0.09 ns from the port run, whose estimate was pessimistic. No tree cell was resized, added or removed by the repairs, and 191 were moved by at most 32 um. All 38 clock nets that detoured lie in the cache channels or in the line buffers' channel. Over the whole tree the routed length was 980 mm against 836 mm of half-perimeter, while the other 8,100 clock nets routed within a few percent of theirs.

Earliest register
-----------------

The earliest core register (2.07 ns routed) sits behind no RTL gate. Its latency is 0.57 ns from the port to the root, 0.82 ns in eight buf_8 pad buffers at the root, which pad the ungated branch up to the compensator branch's mean of 2.81 ns, 0.23 ns in the ungated driver (buf_8 on 1,341 um), 0.36 ns in two tree levels and 0.13 ns in its buf_2 cluster driver. It is two levels shallower than the ungated branch's mean. The port registers fail the clocks check because the compensator branch, with 12,296 registers behind one unit gate and five to eight buf_16 levels, sets the mean.

Changes tried
-------------

=========================================================== ====== ====== ====== ============ ==================
tree                                                        min    mean   max    over 3.0 ns  setup after repair
=========================================================== ====== ====== ====== ============ ==================
second run's tree, tree stage                               2.218  2.801  3.274  910          -0.071 ns
every tree buffer moved to the centre of its loads          2.017  2.622  2.927  0            -1.311 ns
gate copies of at most 6 registers, buf_4 clusters of 8     2.376  2.616  2.824  0            -10.6 ns before repair
second run's tree, channel buffers moved into the channel   2.258  2.806  3.400  1,175        -0.313 ns
the same, with gates that follow their buffers (5f95690)    2.165  2.801  3.218  822          -0.715 ns
=========================================================== ====== ====== ====== ============ ==================

The first row is the second run's own estimate. The rows below it are at the tree stage with sign-off's capacitance scale, on the placement of the trial named in runs/closure_placement.rst (the last row on the third layout's placement, whose setup after the tree was -0.715 ns with either tree). Moving every buffer to its loads unbalanced the branches, and the repair after the tree could not recover the clock-gate enables. The leaf-level tree gave 8,411 gate copies, whose enable nets fanned out to hundreds of pins. The tree that was routed in the third run moves only the buffers whose loads lie in one channel. There, one inferred gate stayed above the pair while its buffer moved into the channel, and the gate's own net ran round the macros at 2.335 ns of slew, which gave 5.43 ns at cache 0's store registers. Commit 5f95690 moves such gates and gate copies as well.

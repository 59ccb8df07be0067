Third routed layout
===================

The flow scripts of commit 48727e0 built this layout (build/flow_d) from the synthesis, scan and floorplan of the second one, with every stage timed on sign-off's parasitics (capacitance times 1.12 at the slow corner and 0.88 at the fast corner), ties shared by up to eight loads, one buffer at each SRAM output, the cache logic placed freely, and the tree buffers of channel registers moved into their channel. The third whole sign-off run was made on it with `make signoff FLOW_BUILD=build/flow_d SIGNOFF_RECORD=--record`.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   +0.023                           (ideal clocks)               loop +2.903 ns
clock tree, after repair    -0.715 (TNS -13.5)               +0.077 / +0.028              1,006 hold buffers
global route, before repair -1.601 (TNS -826.4)              -0.898 / -0.399              overflow 0
global route, after repair  -0.847 (TNS -13.9)               +0.078 / -0.004              overflow 0
detailed route              -1.443 (TNS -549.5)              -0.738 / -0.405              0 violations, 41 min
routed repair               -0.200 (TNS -5.0)                +0.062 / +0.026              960 cells added or resized
=========================== ================================ ============================ ==========

The routed repair added 370 port buffers, 88 buffers and 87 resized cells for slew, capacitance and fanout, 176 resized cells for setup and 296 hold buffers, then routed every net again and repaired antennas. Its setup repair could only resize: every buffering move failed (347 lines of RSZ-0075, makeBufferedNet failed).

The flow against sign-off
-------------------------

======================== ======================= ======================================
figure                   routed repair stage     sign-off
======================== ======================= ======================================
setup, func, slow        -0.200 ns (TNS -4.995)  -0.19966 ns (TNS -4.985, 90 endpoints)
setup, func, fast        +2.793 ns               +2.812 ns
hold, func, slow         +0.062 ns               +0.0619 ns
hold, func, fast         +0.026 ns               +0.0264 ns
======================== ======================= ======================================

At the slow corner the two agree within 1 ps, against 0.615 ns in the second run, and at the fast corner within 19 ps. Hold is met in both modes at every corner at sign-off.

What is left
------------

Setup. Of the 90 endpoints that miss, 85 are enable pins of clock gates that synthesis inferred in the compensator, and five are window registers of cache 0. The worst path runs from ``u_compensator.g_lookup[0].u_lookup.line_set[2]`` to the enable of ``_089977_``. The gate sits at a leaf of the upper tree and is clocked about 0.6 ns before the registers that launch into its enable, through some 30 levels of logic.

Electrical. 64 pins at the slow corner are over Liberty's slew limit (worst 3.783 ns against 2.507 at ``place30161/A``). They are nets of the cache logic that run from the channel round the upper SRAM, as in the second run. The SRAMs' BIST address inputs read 0.4995 ns of slew at the typical corner against 0.476 ns (0.4473 against 0.38 at the fast corner). They are tied through the shared tie cells, whose wires to up to eight pins are too slow for those pins, so macro pins need a tie cell each. One clock gate output (``_069090_/GCLK``) drives 362 fF against 300 fF.

Clocks. The typical-corner clock slew now passes everywhere, because the tree buffers of the channel registers stand in the channel. The port registers still spread too far: ``u_frame_ctrl.block_counting`` is clocked at 1.94 ns against a mean of 2.615 ns (0.675 ns, at most 0.5 ns), and two more registers are over. The project's insertion check reads 1.964 to 5.432 ns, with 1,049 flop clock pins over 3.0 ns. The latest registers, in cache 0's store, sit behind the inferred gate ``_069090_``: the moved tree buffer now stands in the channel while the gate stays above the pair, so the gate's own net runs round the macros and reaches 2.335 ns of slew. The gates and clones whose loads all lie in one channel must move into it as well.

Loop and hold. The collision loop's setup slack at the slow corner on sign-off's extraction is +1.935 ns (``g_bank[5].new_word[20]`` to ``wr_q[1]``), above the 1.0 ns kept for the ECO. Hold is met at both corners in both modes.

The run ended in SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open, each on the pending list. Passed: lock, design, size, structure, bench, placement, antenna, coverage, crossings, grid, equiv, parasitics, corners, power, macros, gatesim, constrained, exceptions, sdc, ir, lvs, routing, rtl, mutants, drc (76 minutes) and goals (die area 7,369,810 um2 against 7,370,000). Power at the workload is 100.2 mW, of which 44.3 mW is the clock network, and the static drop is 0.11 % on VDD and 0.06 % on VSS. The project's own checks passed scan shift (all nine chains flushed with no mismatch), the four-state reset check on the final netlist and TopMetal2 spacing, and failed the clock insertion check as described above.

Follow-up on the same placement
-------------------------------

Commit 5f95690 gave every macro pin a tie cell of its own and moved the gates that feed channel buffers into the channel. Its tree stage on this layout's placement read 2.165 to 3.218 ns of insertion and 0.269 ns of worst clock slew, with the same setup as before (-0.715 ns). Its first global route ended after 71 minutes with overflow on the tie nets at the SRAM pin rows (GRT congestion report, for example net tie_sg13g2_tielo_net_1017 beside bank 5, capacity 0, usage 6). Commit d66fd65 returned the macro pins to shared ties and kept the gate move.

Fourth routed layout
====================

This layout is the base of the first whole `make signoff` from a clean checkout that covers both revisions, at commit d8d0095 (``make signoff SIGNOFF_RECORD=--record`` in an empty build folder). Against the third layout it adds the clock gates that follow their tree buffers into a macro channel (commit 5f95690), a buffer behind every tie cell that drives SRAM pins, and detailed routing on 14 threads. The base flow took 95 minutes from synthesis to GDS.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   +0.023                           (ideal clocks)               loop +2.903 ns
clock tree, after repair    -0.715 (TNS -13.5)               +0.066 / +0.041              936 hold buffers
global route, before repair -0.976 (TNS -367.6)              -0.135 / -0.095              overflow 0
global route, after repair  -0.174 (TNS -2.8)                +0.095 / +0.050              overflow 0
detailed route              -1.345 (TNS -429.9)              -0.064 / -0.056              0 violations, 23 min
routed repair               -0.502 (TNS -69.6)               +0.047 / +0.034              781 cells added or resized
=========================== ================================ ============================ ==========

Global route read 0.67 ns better than in the third layout, because the clock gates now stand in the channels beside their registers. Detailed routing lost 1.17 ns of it again, and the routed repair, which can only resize on this layout, recovered less than in the third run.

What the sign-off run found
---------------------------

Setup. All 253 endpoints that miss start at one register, ``u_compensator.g_lookup[0].u_lookup.line_set[2]``, and end at the enables of the clock gates that synthesis inferred for the tag entries of that lookup (worst -0.50162 ns at ``_089978_/GATE``). The set index feeds every tag entry's write enable through the tag compare and the victim test. The register is itself behind an inferred gate, so it is clocked at 2.77 ns while the gates that it enables are clocked at 2.02 ns, and 0.75 ns of the cycle is lost to that skew.

Electrical. 2,545 pins at the slow corner and 1,270 at the typical corner are over Liberty's slew limit, almost all of them tied SRAM inputs (BIST data, address and mask pins, byte masks and the read ports' unused data inputs), worst 1.156 ns against 0.476 ns at the typical corner. The tie groups were formed by the position of the load's instance, which for an SRAM pin is the macro's origin. Every pin of one macro therefore had the same position, and a group of eight took pins from anywhere along a pin row up to 685 um long, with its tie cell at the macro's corner. This was also the cause of the BIST slew misses of the second and third runs, which had been put down to the tie cell's drive. The buffer added in this run drove the same long nets and made them worse. About 20 pins of the cache logic that runs round the upper SRAM remain over the limit (worst 3.887 ns against 2.507 ns at ``_069173_/A``).

Clocks. The project's insertion check reads 2.054 to 3.494 ns to the flops at the slow corner, the best routed figure so far, with 958 flop clock pins over 3.0 ns; the SRAMs read 2.069 to 2.549 ns. Six register clock pins of the hole filler read 194.9 ps of slew at the typical corner against 150 ps. Three port registers are still too far from the mean arrival: ``u_frame_ctrl.block_counting`` at 1.958 ns against a mean of 2.629 ns (0.671 ns, at most 0.5 ns). At the tree stage the same register was 0.356 ns from the mean, so routing moved it 0.315 ns further.

Loop and hold. Hold is met at both corners in both modes (worst +0.034 ns at the fast corner). The collision loop's setup slack at the slow corner on sign-off's extraction is +1.731 ns (``g_bank[5]`` to ``wr_q[0]``), above the 1.0 ns kept for the ECO. It was read with the sign-off run's slow SPEF, the functional constraints and the slow Liberty views, in a session that gave the same worst setup slack as sign-off (-0.502 ns).

The base run ended in SIGNOFF OPEN with 25 checks passed and slack, clocks and electrical open. DRC took 83 minutes and passed, as did LVS. Power at the workload is 99.7 mW and the static drop 0.107 %. The project's own checks passed scan shift, the four-state reset check and TopMetal2 spacing, and failed the clock insertion check.

The ECO on this layout
----------------------

The ECO stage of the same `make signoff` rewired 114 spares and changed 174 cells, 192 after antenna repair, within the limit of 200. The collision loop read +2.629 ns at its global route and +0.183 ns after detailed routing and extraction, which the loop timing on the ECO sign-off run's extraction confirmed (+0.183 ns, ``g_bank[5].loop_near`` to ``wr_q[0]``). The ECO's own checks passed scan shift, the four-state reset check, TopMetal2 spacing and the check that no flop was added (20,707 flops in both netlists), and failed the clock insertion check as the base did. The ECO sign-off run itself was stopped by the kernel's out-of-memory handler in its timing check, while the next layout's routed repair ran beside it, so it gave no verdict.

Fixes for the next layout
-------------------------

Commit b54f392 takes each SRAM pin at its own position when tie groups are formed, so that a group holds up to eight neighbouring pins within 40 um and its tie cell and buffer stand in the row outside the pin edge. It leaves the lookup's set index out of clock gating, so that the register is clocked with the gates it enables and takes a hold multiplexer instead. It adds delay cells at the clock pins of port registers that the tree stage finds more than 0.15 ns before the mean arrival of the clk_core port registers.

Report lines
------------

From the sign-off run of the base and from the project's clock check::

    fail setup/func/slow_1p08V_125C: -0.50162 ns (at least 0), u_compensator.g_lookup[0].u_lookup.line_set[2]$_DFF_P_/Q to _089978_/GATE; 253 of 43240 endpoints miss, by 69.61 ns in all
    fail slew/func/slow_1p08V_125C: 2545 pins over; worst _069173_/A 3.887 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 1270 pins over; worst u_compensator.g_cache[0].u_store.u_odd.u_macro/A_BIST_ADDR[2] 1.156 ns (at most 0.476)
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.67115 ns (at most 0.5), u_frame_ctrl.block_counting$_DFFE_PN0P_/CLK at 1.958, mean 2.629; 3 of 767 port registers over
    SIGNOFF OPEN quiraing_ecu (not signed off): 25 passed; open: slack, clocks, electrical
    pins over the 3.0 ns limit: 958
